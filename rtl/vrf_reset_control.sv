module vrf_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       active,
  output logic       reset,
  output logic       settled,
  output logic [3:0] lane_rst_n,
  output logic [3:0] lane_clk_en
);

  logic       rst_n_q;
  logic [3:0] lane_rst_n_q;
  logic [2:0] settle_q;
  logic       lane_enable_q;

  // port register, which resets the whole spine
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // two more registers to each lane
  always_ff @(posedge clk) begin
    lane_rst_n_q <= {4{rst_n_q}};
    lane_rst_n <= lane_rst_n_q;
  end

  // The lanes leave reset at Z + 3 and their multiply-accumulate pipeline is flushed by
  // Z + 6, so the lane clocks stay on and dispatch stays closed until then.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_q <= 3'd6;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign settled = !reset && settle_q <= 3'd1;

  always_ff @(posedge clk) begin
    lane_enable_q <= reset || settle_q != 3'd0 || active;
  end

  assign lane_clk_en = {4{lane_enable_q}};

endmodule
