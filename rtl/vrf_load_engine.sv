module vrf_load_engine #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_request,
  input  logic                    busy,
  input  logic                    start,
  input  logic [NUMBER_BITS-1:0]  vd,
  input  logic                    down_link_free,
  input  logic                    down_link_free_next,
  input  logic                    lsu_ld_valid,
  input  logic [255:0]            lsu_ld_data,
  output logic                    lsu_ld_ready,
  output logic                    transfer,
  output logic [1:0]              transfer_lane,
  output logic [3:0]              transfer_banks,
  output logic [ADDRESS_BITS-1:0] transfer_addr,
  output logic [1:0]              transfer_rot,
  output logic                    transfer_sel,
  output logic [127:0]            transfer_data,
  output logic                    finish
);

  logic         take;
  logic [3:0]   taken_q;
  logic         beat_valid_q;
  logic [2:0]   beat_number_q;
  logic         beat_half_q;
  logic [255:0] beat_q;
  logic         beat_done;
  logic         beat_free_later;
  logic         taking;
  logic         last_sent_q;
  logic         last_written_q;

  // load port register
  // The register loads at every edge at which ready is high, with or without a beat, so that its enable
  // comes from the ready register and not from the port. The beat register is free at such an edge.
  assign take = lsu_ld_valid && lsu_ld_ready;

  always_ff @(posedge clk) begin
    if (lsu_ld_ready) begin
      beat_q <= lsu_ld_data;
      beat_number_q <= taken_q[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= 4'd0;
    end else if (start) begin
      taken_q <= 4'd0;
    end else if (take) begin
      taken_q <= taken_q + 4'd1;
    end
  end

  // two transfers a beat
  assign transfer = beat_valid_q && down_link_free;
  assign beat_done = transfer && beat_half_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      beat_half_q <= 1'b0;
    end else if (take) begin
      beat_valid_q <= 1'b1;
      beat_half_q <= 1'b0;
    end else if (beat_done) begin
      beat_valid_q <= 1'b0;
      beat_half_q <= 1'b0;
    end else if (transfer) begin
      beat_half_q <= 1'b1;
    end
  end

  // Ready is raised one cycle ahead, so it looks at whether the beat register is free by
  // the edge after next: empty now, or sending its second transfer now, or sending its
  // first transfer now with the down-link also free next cycle.
  assign taking = start || (busy && !taken_q[3]);
  assign beat_free_later = !beat_valid_q || beat_done || (transfer && down_link_free_next);

  always_ff @(posedge clk) begin
    if (reset || reset_request) begin
      lsu_ld_ready <= 1'b0;
    end else begin
      lsu_ld_ready <= taking && !lsu_ld_ready && beat_free_later;
    end
  end

  // transfer t of beat b writes words 4(b mod 2) + t and 4(b mod 2) + 2 + t of lane b div 2
  assign transfer_lane = beat_number_q[2:1];
  assign transfer_addr = {vd, beat_half_q};
  assign transfer_rot = vd[1:0];
  assign transfer_sel = beat_number_q[0];
  assign transfer_data = beat_half_q ? {beat_q[255:192], beat_q[127:64]} : {beat_q[191:128], beat_q[63:0]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      transfer_banks[bank] = transfer && ((2'(bank) - vd[1:0]) >> 1) == {1'b0, beat_number_q[0]};
    end
  end

  // finish at the bank write of the last transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      last_sent_q <= 1'b0;
      last_written_q <= 1'b0;
    end else begin
      last_sent_q <= beat_done && beat_number_q == 3'd7;
      last_written_q <= last_sent_q;
    end
  end

  assign finish = last_written_q;

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  beat_register_free: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> lsu_ld_ready |-> (!beat_valid_q || beat_done)
  );

  eight_beats: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> take |-> busy && !taken_q[3]
  );

endmodule
