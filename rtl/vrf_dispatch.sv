module vrf_dispatch (
  input  logic        clk,
  input  logic        reset,
  input  logic        settled,
  input  logic        disp_valid,
  input  logic [26:0] disp_instr,
  output logic        disp_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_tag,
  output logic        head_is_load,
  output logic        head_is_store,
  output logic        head_is_tmma,
  output logic        head_transposed,
  output logic        head_refused,
  output logic [4:0]  head_vr,
  output logic [4:0]  head_va,
  output logic [4:0]  head_vb,
  output logic        pending
);

  localparam int ENTRY_BITS = 28;

  logic                       take;
  logic                       port_valid_q;
  logic [26:0]                port_instr_q;
  logic [ENTRY_BITS-1:0]      decoded;
  logic [3:0][ENTRY_BITS-1:0] entry_q;
  logic [3:0][ENTRY_BITS-1:0] entry_d;
  logic [2:0]                 count_q;
  logic [2:0]                 count_d;
  logic [1:0]                 fill;
  logic [3:0]                 reserved;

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
  vrf_decode u_decode (
    .instr      (port_instr_q),
    .tag        (decoded[27:20]),
    .is_load    (decoded[19]),
    .is_store   (decoded[18]),
    .is_tmma    (decoded[17]),
    .transposed (decoded[16]),
    .refused    (decoded[15]),
    .vr         (decoded[14:10]),
    .va         (decoded[9:5]),
    .vb         (decoded[4:0])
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

  // An instruction taken at the next edge enters the queue one edge later, so a ready
  // cycle counts as a taken entry until the port register has passed it on.
  assign reserved = {1'b0, count_d} + {3'b000, disp_ready};

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= settled && (reserved < 4'd4);
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_tag = entry_q[0][27:20];
  assign head_is_load = entry_q[0][19];
  assign head_is_store = entry_q[0][18];
  assign head_is_tmma = entry_q[0][17];
  assign head_transposed = entry_q[0][16];
  assign head_refused = entry_q[0][15];
  assign head_vr = entry_q[0][14:10];
  assign head_va = entry_q[0][9:5];
  assign head_vb = entry_q[0][4:0];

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
