module vrf_sequencer #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int GROUP_BITS = NUMBER_BITS - 2,
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [1:0]                  busy,
  input  logic [1:0]                  start,
  input  logic                        start_transposed,
  input  logic [1:0][NUMBER_BITS-1:0] va,
  input  logic [1:0][NUMBER_BITS-1:0] vb,
  input  logic [1:0][GROUP_BITS-1:0]  group,
  output logic [1:0]                  late,
  output logic [1:0]                  a_done,
  output logic [1:0]                  b_done,
  output logic [1:0]                  finish,
  output logic [1:0]                  writing,
  output logic [3:0]                  rd_lanes,
  output logic [4*ADDRESS_BITS-1:0]   rd_addr,
  output logic [1:0]                  rd_rot,
  output logic [1:0]                  rd_dest,
  output logic                        rd_half,
  output logic                        rd_buf,
  output logic                        rd_sel,
  output logic                        wr,
  output logic [4*ADDRESS_BITS-1:0]   wr_addr,
  output logic [1:0]                  wr_rot,
  output logic                        wr_sel,
  output logic                        strip_we,
  output logic [1:0]                  strip_beat,
  output logic                        strip_buf,
  output logic [1:0]                  strip_source,
  output logic                        strip_transposed,
  output logic                        mac_en,
  output logic [3:0]                  mac_k,
  output logic                        mac_first,
  output logic                        mac_last,
  output logic                        mac_abuf,
  output logic                        mac_sbuf,
  output logic                        down_link_free,
  output logic                        down_link_free_next
);

  logic                           abuf_q;
  logic [1:0][3:0]                context_rd_lanes;
  logic [1:0][4*ADDRESS_BITS-1:0] context_rd_addr;
  logic [1:0][1:0]                context_rd_rot;
  logic [1:0][1:0]                context_rd_dest;
  logic [1:0]                     context_rd_half;
  logic [1:0]                     context_rd_buf;
  logic [1:0]                     context_rd_sel;
  logic [1:0]                     context_wr;
  logic [1:0][4*ADDRESS_BITS-1:0] context_wr_addr;
  logic [1:0][1:0]                context_wr_rot;
  logic [1:0]                     context_wr_sel;
  logic [1:0]                     context_strip_we;
  logic [1:0][1:0]                context_strip_beat;
  logic [1:0]                     context_strip_buf;
  logic [1:0][1:0]                context_strip_source;
  logic [1:0]                     context_strip_transposed;
  logic [1:0]                     context_mac_en;
  logic [1:0][3:0]                context_mac_k;
  logic [1:0]                     context_mac_first;
  logic [1:0]                     context_mac_last;
  logic [1:0]                     context_mac_abuf;
  logic [1:0]                     context_mac_sbuf;
  logic [1:0]                     context_claim_next;

  // A buffer toggle
  always_ff @(posedge clk) begin
    if (reset) begin
      abuf_q <= 1'b0;
    end else if (start != 2'b00) begin
      abuf_q <= !abuf_q;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_context
    vrf_tmma_context #(
      .REGISTERS (REGISTERS)
    ) u_context (
      .clk                  (clk),
      .reset                (reset),
      .busy                 (busy[i]),
      .start                (start[i]),
      .start_transposed     (start_transposed),
      .start_abuf           (abuf_q),
      .va                   (va[i]),
      .vb                   (vb[i]),
      .group                (group[i]),
      .late                 (late[i]),
      .a_done               (a_done[i]),
      .b_done               (b_done[i]),
      .finish               (finish[i]),
      .rd_lanes             (context_rd_lanes[i]),
      .rd_addr              (context_rd_addr[i]),
      .rd_rot               (context_rd_rot[i]),
      .rd_dest              (context_rd_dest[i]),
      .rd_half              (context_rd_half[i]),
      .rd_buf               (context_rd_buf[i]),
      .rd_sel               (context_rd_sel[i]),
      .wr                   (context_wr[i]),
      .wr_addr              (context_wr_addr[i]),
      .wr_rot               (context_wr_rot[i]),
      .wr_sel               (context_wr_sel[i]),
      .strip_we             (context_strip_we[i]),
      .strip_beat           (context_strip_beat[i]),
      .strip_buf            (context_strip_buf[i]),
      .strip_source         (context_strip_source[i]),
      .strip_transposed     (context_strip_transposed[i]),
      .mac_en               (context_mac_en[i]),
      .mac_k                (context_mac_k[i]),
      .mac_first            (context_mac_first[i]),
      .mac_last             (context_mac_last[i]),
      .mac_abuf             (context_mac_abuf[i]),
      .mac_sbuf             (context_mac_sbuf[i]),
      .down_link_claim_next (context_claim_next[i])
    );
  end

  // The two contexts never command in the same cycle by construction of the start rule,
  // so their words are ORed without arbitration.
  assign rd_lanes = context_rd_lanes[0] | context_rd_lanes[1];
  assign rd_addr = context_rd_addr[0] | context_rd_addr[1];
  assign rd_rot = context_rd_rot[0] | context_rd_rot[1];
  assign rd_dest = context_rd_dest[0] | context_rd_dest[1];
  assign rd_half = context_rd_half[0] | context_rd_half[1];
  assign rd_buf = context_rd_buf[0] | context_rd_buf[1];
  assign rd_sel = context_rd_sel[0] | context_rd_sel[1];
  assign wr = context_wr[0] | context_wr[1];
  assign wr_addr = context_wr_addr[0] | context_wr_addr[1];
  assign wr_rot = context_wr_rot[0] | context_wr_rot[1];
  assign wr_sel = context_wr_sel[0] | context_wr_sel[1];
  assign strip_we = context_strip_we[0] | context_strip_we[1];
  assign strip_beat = context_strip_beat[0] | context_strip_beat[1];
  assign strip_buf = context_strip_buf[0] | context_strip_buf[1];
  assign strip_source = context_strip_source[0] | context_strip_source[1];
  assign strip_transposed = context_strip_transposed[0] | context_strip_transposed[1];
  assign mac_en = context_mac_en[0] | context_mac_en[1];
  assign mac_k = context_mac_k[0] | context_mac_k[1];
  assign mac_first = context_mac_first[0] | context_mac_first[1];
  assign mac_last = context_mac_last[0] | context_mac_last[1];
  assign mac_abuf = context_mac_abuf[0] | context_mac_abuf[1];
  assign mac_sbuf = context_mac_sbuf[0] | context_mac_sbuf[1];

  assign writing = context_wr;
  assign down_link_free = !strip_we && !wr;
  assign down_link_free_next = context_claim_next == 2'b00;

  // contexts apart, in every lane because the ORed fields are shared
  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  read_apart: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> !((context_rd_lanes[0] != 4'b0000) && (context_rd_lanes[1] != 4'b0000))
  );

  write_apart: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> !(context_wr[0] && context_wr[1])
  );

  down_link_apart: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> !(context_strip_we[0] && context_strip_we[1])
  );

  mac_apart: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> !(context_mac_en[0] && context_mac_en[1])
  );

endmodule
