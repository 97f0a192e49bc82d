module vrf_dispatch #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int INSTR_BITS = REGISTERS > 32 ? 30 : 27
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_request,
  input  logic                   settled,
  input  logic                   disp_valid,
  input  logic [INSTR_BITS-1:0]  disp_instr,
  output logic                   disp_ready,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [7:0]             head_tag,
  output logic                   head_is_load,
  output logic                   head_is_store,
  output logic                   head_is_tmma,
  output logic                   head_transposed,
  output logic                   head_refused,
  output logic [NUMBER_BITS-1:0] head_vr,
  output logic [NUMBER_BITS-1:0] head_va,
  output logic [NUMBER_BITS-1:0] head_vb,
  output logic                   pending
);

  // entry fields
  localparam int VB_BIT = 0;
  localparam int VA_BIT = NUMBER_BITS;
  localparam int VR_BIT = 2 * NUMBER_BITS;
  localparam int REFUSED_BIT = 3 * NUMBER_BITS;
  localparam int TRANSPOSED_BIT = REFUSED_BIT + 1;
  localparam int TMMA_BIT = REFUSED_BIT + 2;
  localparam int STORE_BIT = REFUSED_BIT + 3;
  localparam int LOAD_BIT = REFUSED_BIT + 4;
  localparam int TAG_BIT = REFUSED_BIT + 5;
  localparam int ENTRY_BITS = TAG_BIT + 8;

  logic                       take;
  logic                       port_valid_q;
  logic [INSTR_BITS-1:0]      port_instr_q;
  logic [ENTRY_BITS-1:0]      decoded;
  logic [3:0][ENTRY_BITS-1:0] entry_q;
  logic [3:0][ENTRY_BITS-1:0] entry_d;
  logic [2:0]                 count_q;
  logic [2:0]                 count_d;
  logic [1:0]                 fill;
  logic [3:0]                 held;

  // port register
  assign take = disp_valid && disp_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_instr_q <= disp_instr;
    end
  end

  // decode and error check
  vrf_decode #(
    .REGISTERS (REGISTERS)
  ) u_decode (
    .instr      (port_instr_q),
    .tag        (decoded[TAG_BIT +: 8]),
    .is_load    (decoded[LOAD_BIT]),
    .is_store   (decoded[STORE_BIT]),
    .is_tmma    (decoded[TMMA_BIT]),
    .transposed (decoded[TRANSPOSED_BIT]),
    .refused    (decoded[REFUSED_BIT]),
    .vr         (decoded[VR_BIT +: NUMBER_BITS]),
    .va         (decoded[VA_BIT +: NUMBER_BITS]),
    .vb         (decoded[VB_BIT +: NUMBER_BITS])
  );

  // queue, head at entry 0
  always_comb begin
    entry_d = entry_q;
    if (pop) begin
      for (int i = 0; i < 3; i++) begin
        entry_d[i] = entry_q[i + 1];
      end
    end
    fill = count_q[1:0] - {1'b0, pop};
    if (port_valid_q) begin
      entry_d[fill] = decoded;
    end
  end

  assign count_d = count_q + {2'b00, port_valid_q} - {2'b00, pop};

  always_ff @(posedge clk) begin
    entry_q <= entry_d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= 3'd0;
    end else begin
      count_q <= count_d;
    end
  end

  // An instruction taken at this edge enters the queue one edge later, so it counts as an
  // entry until the port register has passed it on. The pop comes late from the scoreboard, so
  // the count is compared for both of its values.
  assign held = {1'b0, count_q} + {3'b000, port_valid_q} + {3'b000, take};

  // ready falls at the edge that first samples rst_n low, a cycle before the reset register acts
  always_ff @(posedge clk) begin
    if (reset || reset_request) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= settled && (pop ? held <= 4'd4 : held <= 4'd3);
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_tag = entry_q[0][TAG_BIT +: 8];
  assign head_is_load = entry_q[0][LOAD_BIT];
  assign head_is_store = entry_q[0][STORE_BIT];
  assign head_is_tmma = entry_q[0][TMMA_BIT];
  assign head_transposed = entry_q[0][TRANSPOSED_BIT];
  assign head_refused = entry_q[0][REFUSED_BIT];
  assign head_vr = entry_q[0][VR_BIT +: NUMBER_BITS];
  assign head_va = entry_q[0][VA_BIT +: NUMBER_BITS];
  assign head_vb = entry_q[0][VB_BIT +: NUMBER_BITS];

  assign pending = port_valid_q || head_valid;

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  queue_bound: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> count_q + {2'b00, port_valid_q} <= 3'd4
  );

  pop_from_head: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> pop |-> head_valid
  );

endmodule
