module vrf_crossbar (
  input  logic              clk,
  input  logic              reset,
  input  logic [3:0][127:0] up_data,
  input  logic [3:0]        uplink_read,
  input  logic              strip_we,
  input  logic [1:0]        strip_source,
  input  logic              strip_transposed,
  input  logic              load_transfer,
  input  logic [1:0]        load_lane,
  input  logic [127:0]      load_data,
  output logic [3:0][127:0] spine_in,
  output logic [3:0]        uplink_capture,
  output logic [3:0][127:0] dn_data
);

  function automatic logic [127:0] gather(input logic [127:0] beat);
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 4; c++) begin
        gather[32*i + 8*c +: 8] = beat[32*c + 8*i +: 8];
      end
    end
  endfunction

  logic [3:0]   due_first_q;
  logic [3:0]   due_second_q;
  logic [3:0]   due_third_q;
  logic [127:0] strip_word;
  logic [127:0] strip_beat;

  // The lane writes its up-link register three edges after the read enters the lane
  // control registers, so the spine input register takes up_data one edge later.
  always_ff @(posedge clk) begin
    if (reset) begin
      due_first_q <= 4'b0000;
      due_second_q <= 4'b0000;
      due_third_q <= 4'b0000;
    end else begin
      due_first_q <= uplink_read;
      due_second_q <= due_first_q;
      due_third_q <= due_second_q;
    end
  end

  assign uplink_capture = due_third_q;

  // spine input registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_input
    always_ff @(posedge clk) begin
      if (uplink_capture[lane]) begin
        spine_in[lane] <= up_data[lane];
      end
    end
  end

  // gather and broadcast
  assign strip_word = spine_in[strip_source];
  assign strip_beat = strip_transposed ? gather(strip_word) : strip_word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    logic load_here;

    assign load_here = load_transfer && load_lane == 2'(lane);

    always_ff @(posedge clk) begin
      if (strip_we || load_here) begin
        dn_data[lane] <= strip_we ? strip_beat : load_data;
      end
    end
  end

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  strip_or_load: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> !(strip_we && load_transfer)
  );

endmodule
