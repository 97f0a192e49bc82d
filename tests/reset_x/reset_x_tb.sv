`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 2000;

  // clocks, rising together on every second clk edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [63:0] disp_instr = '0;
  logic disp_ready;
  logic cmpl_valid;
  logic [7:0] cmpl_tag;
  logic cmpl_error;
  logic lsu_ld_valid = 1'b0;
  logic [255:0] lsu_ld_data = '0;
  logic lsu_ld_ready;
  logic lsu_st_valid;
  logic [255:0] lsu_st_data;
  logic lsu_st_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hf;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

`ifdef VRF_R64
  dittany_vrf_r64 dut (.*);
`else
  dittany_vrf dut (.*);
`endif

  // reset bookkeeping
  // The handshake outputs are closed from edge A and judged from there on, the other outputs from the
  // edge after A + 1, at which the reset registers act.
  int clk_edges = 0;
  int axi_edges = 0;
  int clk_low_edges = 0;
  int axi_low_edges = 0;
  bit clk_judged = 1'b0;
  bit axi_judged = 1'b0;
  bit clk_closed = 1'b0;
  bit axi_closed = 1'b0;
  int clk_checked = 0;
  int axi_checked = 0;
  int unknowns = 0;
  string first_unknown = "";
  bit [15:0] reported = '0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    clk_low_edges <= rst_n ? 0 : clk_low_edges + 1;
    if (!rst_n) clk_closed <= 1'b1;
    if (!rst_n && clk_low_edges >= 1) clk_judged <= 1'b1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
    axi_low_edges <= axi_rst_n ? 0 : axi_low_edges + 1;
    if (!axi_rst_n) axi_closed <= 1'b1;
    if (!axi_rst_n && axi_low_edges >= 1) axi_judged <= 1'b1;
  end

  task automatic judge(input int index, input string name, input logic [7:0] value, input string domain, input int edges);
    if ($isunknown(value)) begin
      unknowns++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        if (first_unknown == "") first_unknown = $sformatf("%s at %.1f ns", name, $realtime);
        $display("reset_x: %s is unknown at %.3f ns, %s edge %0d", name, $realtime, domain, edges);
      end
    end
  endtask

  // control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (clk_closed) begin
      clk_checked++;
      judge(0, "disp_ready", disp_ready, "clk", clk_edges);
      judge(1, "cmpl_valid", cmpl_valid, "clk", clk_edges);
      judge(4, "lsu_ld_ready", lsu_ld_ready, "clk", clk_edges);
      judge(5, "lsu_st_valid", lsu_st_valid, "clk", clk_edges);
    end
    if (clk_judged) begin
      judge(2, "cmpl_tag", cmpl_tag, "clk", clk_edges);
      judge(3, "cmpl_error", cmpl_error, "clk", clk_edges);
    end
    if (axi_closed && axi_clk) begin
      axi_checked++;
      judge(6, "s_axi_awready", s_axi_awready, "axi_clk", axi_edges);
      judge(7, "s_axi_wready", s_axi_wready, "axi_clk", axi_edges);
      judge(8, "s_axi_arready", s_axi_arready, "axi_clk", axi_edges);
      judge(9, "s_axi_bvalid", s_axi_bvalid, "axi_clk", axi_edges);
      judge(10, "s_axi_rvalid", s_axi_rvalid, "axi_clk", axi_edges);
    end
  end

  // reset held low for exactly its minimum number of sampled edges
  task automatic pulse_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_axi_reset();
    axi_rst_n <= 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
  endtask

  // stimulus
  int completions = 0;
  int beats = 0;
  int reads = 0;

  always @(posedge clk) begin
    if (rst_n && cmpl_valid === 1'b1) completions <= completions + 1;
  end

  always @(posedge axi_clk) begin
    if (axi_rst_n && s_axi_rvalid === 1'b1 && s_axi_rready) reads <= reads + 1;
  end

  // load beats on offer whenever a load is expected, each with its own known pattern
  always @(posedge clk) begin
    if (rst_n && lsu_ld_valid && lsu_ld_ready === 1'b1) begin
      beats <= beats + 1;
      lsu_ld_data <= {8{beats[7:0] + 8'd1, 24'h5a_c3_0f}};
    end
  end

  function automatic logic [63:0] instruction(input logic [3:0] opcode, input logic [4:0] vr,
                                              input logic [4:0] va, input logic [4:0] vb, input logic [7:0] tag);
    return {37'd0, vb, va, vr, opcode, tag};
  endfunction

  task automatic dispatch(input logic [63:0] word);
    disp_valid <= 1'b1;
    disp_instr <= word;
    do @(posedge clk); while (disp_ready !== 1'b1);
    disp_valid <= 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic wait_for(input int count, ref int counter);
    int cycles = 0;
    while (counter < count && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // The registers are never reset. The lanes' assertions compare data and fail on unknown words,
  // so every register that the traffic reads is loaded first.
  localparam int LOADS = 12;

  initial begin
    // both resets from an unknown start
    fork
      pulse_reset();
      pulse_axi_reset();
    join
    repeat (64) @(posedge clk);

    // traffic
    lsu_ld_valid <= 1'b1;
    fork
      begin
        for (int register = 0; register < LOADS; register++) begin
          dispatch(instruction(4'd0, 5'(register), 5'd0, 5'd0, 8'(register)));
        end
        dispatch(instruction(4'd2, 5'd4, 5'd0, 5'd1, 8'd20));
        dispatch(instruction(4'd3, 5'd8, 5'd2, 5'd3, 8'd21));
        dispatch(instruction(4'd1, 5'd4, 5'd0, 5'd0, 8'd22));
        dispatch(instruction(4'd7, 5'd0, 5'd0, 5'd0, 8'd23));
      end
      begin
        axi_write(12'h004, 32'd1);
        axi_read(12'h000);
        axi_read(12'h010);
      end
    join
    wait_for(8 * LOADS, beats);
    lsu_ld_valid <= 1'b0;
    wait_for(LOADS + 4, completions);
    if (completions < LOADS + 4 || reads < 2) begin
      $display("reset_x FAIL traffic stalled: %0d of %0d completions, %0d of %0d load beats, %0d of 2 AXI reads",
               completions, LOADS + 4, beats, 8 * LOADS, reads);
      $error("traffic stalled");
      $finish;
    end

    // each reset again, in the middle of work
    dispatch(instruction(4'd2, 5'd4, 5'd0, 5'd1, 8'd24));
    repeat (20) @(posedge clk);
    fork
      pulse_reset();
      begin
        axi_read(12'h008);
        pulse_axi_reset();
      end
    join
    repeat (64) @(posedge clk);

    if (unknowns == 0) begin
      $display("reset_x PASS no control output unknown in %0d clk and %0d axi_clk cycles after the resets acted",
               clk_checked, axi_checked);
    end else begin
      $display("reset_x FAIL %0d unknown samples of control outputs after reset, first %s", unknowns, first_unknown);
      $error("unknown control outputs");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 20000);
    $display("reset_x FAIL watchdog at %.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule

// Both resets after a power-up or a scan load, which leave every register of the block at an arbitrary
// value. Each copy of the block is one start: rst_n is high for 0 to 6 cycles and then low for its
// minimum, and the load-store unit offers a load beat and takes store beats throughout.
module reset_x_power_up_tb;

  parameter int STARTS = 16;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 10;
  localparam int LAST_HIGH_CYCLES = 6;
  localparam int WATCHED_CYCLES = 24;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // ports of each start
  logic [STARTS-1:0] rst_n;
  logic [STARTS-1:0] axi_rst_n;
  logic [STARTS-1:0] disp_ready;
  logic [STARTS-1:0] cmpl_valid;
  logic [STARTS-1:0] lsu_ld_ready;
  logic [STARTS-1:0] lsu_st_valid;
  logic [STARTS-1:0] s_axi_awready;
  logic [STARTS-1:0] s_axi_wready;
  logic [STARTS-1:0] s_axi_bvalid;
  logic [STARTS-1:0] s_axi_arready;
  logic [STARTS-1:0] s_axi_rvalid;

  for (genvar k = 0; k < STARTS; k++) begin : g_start
    logic [7:0] cmpl_tag;
    logic cmpl_error;
    logic [255:0] lsu_st_data;
    logic [1:0] s_axi_bresp;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
    logic [24:0] scan_out;

`ifdef VRF_R64
    dittany_vrf_r64 dut (
`else
    dittany_vrf dut (
`endif
      .clk           (clk),
      .axi_clk       (axi_clk),
      .rst_n         (rst_n[k]),
      .axi_rst_n     (axi_rst_n[k]),
      .disp_valid    (1'b0),
      .disp_instr    (64'd0),
      .disp_ready    (disp_ready[k]),
      .cmpl_valid    (cmpl_valid[k]),
      .cmpl_tag      (cmpl_tag),
      .cmpl_error    (cmpl_error),
      .lsu_ld_valid  (1'b1),
      .lsu_ld_data   ({8{32'h0f5a_c3e1}}),
      .lsu_ld_ready  (lsu_ld_ready[k]),
      .lsu_st_valid  (lsu_st_valid[k]),
      .lsu_st_data   (lsu_st_data),
      .lsu_st_ready  (1'b1),
      .s_axi_awvalid (1'b0),
      .s_axi_awready (s_axi_awready[k]),
      .s_axi_awaddr  (12'd0),
      .s_axi_wvalid  (1'b0),
      .s_axi_wready  (s_axi_wready[k]),
      .s_axi_wdata   (32'd0),
      .s_axi_wstrb   (4'd0),
      .s_axi_bvalid  (s_axi_bvalid[k]),
      .s_axi_bready  (1'b1),
      .s_axi_bresp   (s_axi_bresp),
      .s_axi_arvalid (1'b0),
      .s_axi_arready (s_axi_arready[k]),
      .s_axi_araddr  (12'd0),
      .s_axi_rvalid  (s_axi_rvalid[k]),
      .s_axi_rready  (1'b1),
      .s_axi_rdata   (s_axi_rdata),
      .s_axi_rresp   (s_axi_rresp),
      .scan_en       (1'b0),
      .scan_in       (25'd0),
      .scan_out      (scan_out)
    );
  end

  // Start k holds rst_n high for k mod 7 edges, so edge A is edge k mod 7 + 1. Both resets fall
  // together, and axi_rst_n stays low for at least four axi_clk edges.
  function automatic int edge_a(int k);
    return k % (LAST_HIGH_CYCLES + 1) + 1;
  endfunction

  int seed = 0;
  int clk_edges = 0;
  int axi_a[STARTS];
  int axi_z[STARTS];
  int failures = 0;
  int opened_before_a = 0;
  int load_store_before_a = 0;
  string first_failure = "";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < STARTS; k++) begin
      rst_n[k] = edge_a(k) > 1;
      axi_rst_n[k] = edge_a(k) > 1;
      axi_a[k] = -1;
      axi_z[k] = -1;
    end
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (axi_clk) begin
      for (int k = 0; k < STARTS; k++) begin
        if (!axi_rst_n[k] && axi_a[k] < 0) axi_a[k] <= clk_edges + 1;
        if (axi_rst_n[k] && axi_a[k] >= 0 && axi_z[k] < 0) axi_z[k] <= clk_edges + 1;
      end
    end
  end

  function automatic void expect_level(int k, string name, logic value, logic expected, string where);
    if (value === expected) return;
    failures++;
    if (first_failure == "") first_failure = $sformatf("start %0d %s", k, name);
    $display("power_up start %0d: %s is %b after edge %s (%.3f ns), expected %b", k, name, value, where, $realtime,
             expected);
  endfunction

  // the random start in the cycle before edge A
  function automatic void note_start(int k);
    if (lsu_ld_ready[k] === 1'b1 || lsu_st_valid[k] === 1'b1) load_store_before_a++;
    if ({disp_ready[k], cmpl_valid[k], lsu_ld_ready[k], lsu_st_valid[k]} !== 4'b0000) opened_before_a++;
  endfunction

  initial begin
    #(PERIOD_NS / 4.0);
    for (int k = 0; k < STARTS; k++) if (edge_a(k) == 1) note_start(k);
  end

  // Samples fall between edges. The sample after edge E is named by E, counted from edge A of the start's
  // rst_n, or from Z, the first edge that samples it high again.
  always @(negedge clk) begin
    for (int k = 0; k < STARTS; k++) begin
      automatic int a = edge_a(k);
      automatic int z = a + RESET_CYCLES;
      automatic string where = clk_edges >= z ? $sformatf("Z + %0d", clk_edges - z) :
                               clk_edges > a ? $sformatf("A + %0d", clk_edges - a) : "A";

      if (clk_edges == a - 1) note_start(k);

      // closed from edge A while rst_n is low, and nothing to take or report once it is high
      if (clk_edges >= a && clk_edges < z + WATCHED_CYCLES) begin
        expect_level(k, "cmpl_valid", cmpl_valid[k], 1'b0, where);
        expect_level(k, "lsu_ld_ready", lsu_ld_ready[k], 1'b0, where);
        expect_level(k, "lsu_st_valid", lsu_st_valid[k], 1'b0, where);
      end
      if (clk_edges >= a && clk_edges < z) expect_level(k, "disp_ready", disp_ready[k], 1'b0, where);
      if (clk_edges >= z + 6 && clk_edges < z + WATCHED_CYCLES)
        expect_level(k, "disp_ready", disp_ready[k], 1'b1, where);

      // the AXI port after its own edges alone, the same way
      if (axi_clk && axi_a[k] >= 0 && clk_edges < z + WATCHED_CYCLES) begin
        automatic string axi_where = axi_z[k] < 0 ? $sformatf("axi A + %0d", (clk_edges - axi_a[k]) / 2)
                                                  : $sformatf("axi Z + %0d", (clk_edges - axi_z[k]) / 2);
        expect_level(k, "s_axi_awready", s_axi_awready[k], 1'b0, axi_where);
        expect_level(k, "s_axi_wready", s_axi_wready[k], 1'b0, axi_where);
        expect_level(k, "s_axi_bvalid", s_axi_bvalid[k], 1'b0, axi_where);
        expect_level(k, "s_axi_rvalid", s_axi_rvalid[k], 1'b0, axi_where);
        if (axi_z[k] < 0) expect_level(k, "s_axi_arready", s_axi_arready[k], 1'b0, axi_where);
        else if (clk_edges >= axi_z[k] + 2) expect_level(k, "s_axi_arready", s_axi_arready[k], 1'b1, axi_where);
      end

      // both resets for the next edge
      rst_n[k] = !(clk_edges + 1 >= a && clk_edges + 1 < z);
      axi_rst_n[k] = !(clk_edges + 1 >= a && clk_edges + 1 < a + AXI_RESET_CYCLES);
    end
  end

  initial begin
    repeat (LAST_HIGH_CYCLES + 1 + RESET_CYCLES + WATCHED_CYCLES + 2) @(posedge clk);
    @(negedge clk);
    if (opened_before_a == 0) begin
      $display("power_up FAIL seed %0d: no start had a clk handshake output high before edge A, so the random start did not act",
               seed);
      $error("no random start");
    end else if (failures == 0) begin
      $display("power_up PASS seed %0d: %0d random starts, rst_n high 0 to %0d cycles before edge A, lsu_ld_ready or lsu_st_valid high before A in %0d",
               seed, STARTS, LAST_HIGH_CYCLES, load_store_before_a);
    end else begin
      $display("power_up FAIL seed %0d: %0d samples wrong, first %s; lsu_ld_ready or lsu_st_valid high before A in %0d of %0d starts",
               seed, failures, first_failure, load_store_before_a, STARTS);
      $error("handshake outputs after a random start");
    end
    $finish;
  end

endmodule
