`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 25;
  localparam int COMPARED = 64;
  localparam real PERIOD_NS = 10.0;

  // both clocks at the shift rate, rising together
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // functional inputs held quiet, scan_en high throughout
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic disp_ready;
  logic cmpl_valid;
  logic [7:0] cmpl_tag;
  logic cmpl_error;
  logic lsu_ld_ready;
  logic lsu_st_valid;
  logic [255:0] lsu_st_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef VRF_R64
  dittany_vrf_r64 dut (
`else
  dittany_vrf dut (
`endif
    .clk, .axi_clk, .rst_n, .axi_rst_n,
    .disp_valid(1'b0), .disp_instr(64'd0), .disp_ready,
    .cmpl_valid, .cmpl_tag, .cmpl_error,
    .lsu_ld_valid(1'b0), .lsu_ld_data(256'd0), .lsu_ld_ready,
    .lsu_st_valid, .lsu_st_data, .lsu_st_ready(1'b0),
    .s_axi_awvalid(1'b0), .s_axi_awready, .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0), .s_axi_wready, .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
    .s_axi_bvalid, .s_axi_bready(1'b0), .s_axi_bresp,
    .s_axi_arvalid(1'b0), .s_axi_arready, .s_axi_araddr(12'd0),
    .s_axi_rvalid, .s_axi_rready(1'b0), .s_axi_rdata, .s_axi_rresp,
    .scan_en, .scan_in, .scan_out
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Bit e enters at edge e, so with a chain of length L it shows at scan_out after edge e + L - 1.
  function automatic int measured_length(int chain, bit polarity);
    int edges = seen[chain].size();
    for (int candidate = 1; candidate <= edges - COMPARED; candidate++) begin
      bit match = 1'b1;
      for (int edge_index = edges - COMPARED; edge_index < edges && match; edge_index++) begin
        if (seen[chain][edge_index] !== (sent[chain][edge_index - candidate + 1] ^ polarity)) match = 1'b0;
      end
      if (match) return candidate;
    end
    return 0;
  endfunction

  initial begin
    int longest;
    int shortest;
    int failures;
    string first;

    longest = 0;
    shortest = 1 << 30;
    failures = 0;
    first = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("scan_shift FAIL no length or polarity given for chain %0d", chain);
        $error("chain plusargs");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end

    // shift: a new bit ahead of each edge, scan_out read after it
    for (int edge_index = 0; edge_index < longest + COMPARED + 8; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][edge_index];
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int same;
      int opposite;
      same = measured_length(chain, inverted[chain]);
      opposite = measured_length(chain, !inverted[chain]);
      if (same == length[chain]) continue;
      failures++;
      if (opposite) begin
        $display("scan_shift: chain %0d came out %s after %0d edges, expected %s after %0d", chain,
                 !inverted[chain] ? "inverted" : "true", opposite, inverted[chain] ? "inverted" : "true", length[chain]);
      end else if (same) begin
        $display("scan_shift: chain %0d came out after %0d edges, expected %0d", chain, same, length[chain]);
      end else begin
        $display("scan_shift: chain %0d never gave back its pattern, expected after %0d edges", chain, length[chain]);
      end
      if (first == "") first = $sformatf("chain %0d", chain);
    end

    if (failures == 0) begin
      $display("scan_shift PASS %0d chains of %0d to %0d flops, each pattern back after exactly its length, with the polarity of the chain report",
               CHAINS, shortest, longest);
    end else begin
      $display("scan_shift FAIL %0d of %0d chains wrong, first %s", failures, CHAINS, first);
      $error("scan chains");
    end
    $finish;
  end

endmodule
