module mutant_harness #(
  parameter int MUTANT = 150,
  parameter int ARMED_AFTER_RESET = 1,
  parameter int REACH = 0,
  parameter int BANKS = 16,
  parameter int SELECT_BITS = 150
) (
  input  logic                  step,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  disp_valid,
  input  logic [63:0]           disp_instr,
  input  logic                  lsu_ld_valid,
  input  logic [255:0]          lsu_ld_data,
  input  logic                  lsu_st_ready,
  input  logic                  s_axi_awvalid,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_bready,
  input  logic                  s_axi_arvalid,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_rready,
  input  logic [64*BANKS-1:0]   shared_word,
  input  logic [64*BANKS-1:0]   other_word
);

  // clocks
  // The solver's step is half a clk cycle. clk rises in phases 1 and 3, and axi_clk, at half the rate,
  // rises with it in phase 1.
  logic [1:0] phase;
  logic       clk;
  logic       axi_clk;
  logic       clk_rise;
  logic       axi_rise;

  always_ff @(posedge step) begin
    phase <= phase + 2'd1;
  end

  assign clk = phase[0];
  assign axi_clk = phase[0] ^ phase[1];
  assign clk_rise = phase == 2'd1 || phase == 2'd3;
  assign axi_rise = phase == 2'd1;

  // mutant select
  logic                   armed;
  logic [SELECT_BITS-1:0] mutant_select;

  assign mutant_select = armed ? SELECT_BITS'(1) << MUTANT : '0;

  // two copies of the mutated model
  logic         clean_disp_ready, mutant_disp_ready;
  logic         clean_cmpl_valid, mutant_cmpl_valid;
  logic [7:0]   clean_cmpl_tag, mutant_cmpl_tag;
  logic         clean_cmpl_error, mutant_cmpl_error;
  logic         clean_lsu_ld_ready, mutant_lsu_ld_ready;
  logic         clean_lsu_st_valid, mutant_lsu_st_valid;
  logic [255:0] clean_lsu_st_data, mutant_lsu_st_data;
  logic         clean_s_axi_awready, mutant_s_axi_awready;
  logic         clean_s_axi_wready, mutant_s_axi_wready;
  logic         clean_s_axi_bvalid, mutant_s_axi_bvalid;
  logic [1:0]   clean_s_axi_bresp, mutant_s_axi_bresp;
  logic         clean_s_axi_arready, mutant_s_axi_arready;
  logic         clean_s_axi_rvalid, mutant_s_axi_rvalid;
  logic [31:0]  clean_s_axi_rdata, mutant_s_axi_rdata;
  logic [1:0]   clean_s_axi_rresp, mutant_s_axi_rresp;
  logic [24:0]  clean_scan_out, mutant_scan_out;

  logic [7*BANKS-1:0]   clean_read_address, mutant_read_address;
  logic [136*BANKS-1:0] clean_write_trace, mutant_write_trace;
  logic [64*BANKS-1:0]  mutant_word;

  // A copy reads the shared word when it reads the address that the other copy reads, so two reads of one
  // address at one edge agree, as they do while both memories hold the same words.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_word
    assign mutant_word[64*bank +: 64] = clean_read_address[7*bank +: 7] == mutant_read_address[7*bank +: 7] ?
      shared_word[64*bank +: 64] : other_word[64*bank +: 64];
  end

  dittany_vrf_r64 clean (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .disp_valid        (disp_valid),
    .disp_instr        (disp_instr),
    .disp_ready        (clean_disp_ready),
    .cmpl_valid        (clean_cmpl_valid),
    .cmpl_tag          (clean_cmpl_tag),
    .cmpl_error        (clean_cmpl_error),
    .lsu_ld_valid      (lsu_ld_valid),
    .lsu_ld_data       (lsu_ld_data),
    .lsu_ld_ready      (clean_lsu_ld_ready),
    .lsu_st_valid      (clean_lsu_st_valid),
    .lsu_st_data       (clean_lsu_st_data),
    .lsu_st_ready      (lsu_st_ready),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (clean_s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (clean_s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (clean_s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (clean_s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (clean_s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (clean_s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (clean_s_axi_rdata),
    .s_axi_rresp       (clean_s_axi_rresp),
    .scan_en           (1'b0),
    .scan_in           (25'd0),
    .scan_out          (clean_scan_out),
    .signoff_on        ({SELECT_BITS{1'b0}}),
    .bank_word         (shared_word),
    .bank_read_address (clean_read_address),
    .bank_write_trace  (clean_write_trace)
  );

  dittany_vrf_r64 mutant (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .disp_valid        (disp_valid),
    .disp_instr        (disp_instr),
    .disp_ready        (mutant_disp_ready),
    .cmpl_valid        (mutant_cmpl_valid),
    .cmpl_tag          (mutant_cmpl_tag),
    .cmpl_error        (mutant_cmpl_error),
    .lsu_ld_valid      (lsu_ld_valid),
    .lsu_ld_data       (lsu_ld_data),
    .lsu_ld_ready      (mutant_lsu_ld_ready),
    .lsu_st_valid      (mutant_lsu_st_valid),
    .lsu_st_data       (mutant_lsu_st_data),
    .lsu_st_ready      (lsu_st_ready),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (mutant_s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (mutant_s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (mutant_s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (mutant_s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (mutant_s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (mutant_s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (mutant_s_axi_rdata),
    .s_axi_rresp       (mutant_s_axi_rresp),
    .scan_en           (1'b0),
    .scan_in           (25'd0),
    .scan_out          (mutant_scan_out),
    .signoff_on        (mutant_select),
    .bank_word         (mutant_word),
    .bank_read_address (mutant_read_address),
    .bank_write_trace  (mutant_write_trace)
  );

  // previous step
  logic         started = 1'b0;
  logic         rst_n_before;
  logic         axi_rst_n_before;
  logic         disp_valid_before;
  logic [63:0]  disp_instr_before;
  logic         lsu_ld_valid_before;
  logic [255:0] lsu_ld_data_before;
  logic         lsu_st_ready_before;
  logic         s_axi_awvalid_before;
  logic [11:0]  s_axi_awaddr_before;
  logic         s_axi_wvalid_before;
  logic [31:0]  s_axi_wdata_before;
  logic [3:0]   s_axi_wstrb_before;
  logic         s_axi_bready_before;
  logic         s_axi_arvalid_before;
  logic [11:0]  s_axi_araddr_before;
  logic         s_axi_rready_before;
  logic         disp_ready_before;
  logic         lsu_ld_ready_before;
  logic         lsu_st_valid_before;
  logic         s_axi_awready_before;
  logic         s_axi_wready_before;
  logic         s_axi_arready_before;

  always_ff @(posedge step) begin
    started <= 1'b1;
    rst_n_before <= rst_n;
    axi_rst_n_before <= axi_rst_n;
    disp_valid_before <= disp_valid;
    disp_instr_before <= disp_instr;
    lsu_ld_valid_before <= lsu_ld_valid;
    lsu_ld_data_before <= lsu_ld_data;
    lsu_st_ready_before <= lsu_st_ready;
    s_axi_awvalid_before <= s_axi_awvalid;
    s_axi_awaddr_before <= s_axi_awaddr;
    s_axi_wvalid_before <= s_axi_wvalid;
    s_axi_wdata_before <= s_axi_wdata;
    s_axi_wstrb_before <= s_axi_wstrb;
    s_axi_bready_before <= s_axi_bready;
    s_axi_arvalid_before <= s_axi_arvalid;
    s_axi_araddr_before <= s_axi_araddr;
    s_axi_rready_before <= s_axi_rready;
    disp_ready_before <= clean_disp_ready;
    lsu_ld_ready_before <= clean_lsu_ld_ready;
    lsu_st_valid_before <= clean_lsu_st_valid;
    s_axi_awready_before <= clean_s_axi_awready;
    s_axi_wready_before <= clean_s_axi_wready;
    s_axi_arready_before <= clean_s_axi_arready;
  end

  // reset lengths, in edges of each clock at which the reset was sampled low
  logic [3:0] reset_edges = 4'd0;
  logic [2:0] axi_reset_edges = 3'd0;
  logic [3:0] start_edges = 4'd0;
  logic       rst_n_sampled = 1'b1;

  always_ff @(posedge step) begin
    if (started && clk_rise) begin
      reset_edges <= rst_n_before ? 4'd0 : reset_edges == 4'd8 ? 4'd8 : reset_edges + 4'd1;
      start_edges <= start_edges == 4'd8 ? 4'd8 : start_edges + 4'd1;
      rst_n_sampled <= rst_n_before;
    end
    if (started && axi_rise) begin
      axi_reset_edges <= axi_rst_n_before ? 3'd0 : axi_reset_edges == 3'd4 ? 3'd4 : axi_reset_edges + 3'd1;
    end
  end

  assign armed = ARMED_AFTER_RESET == 0 || start_edges == 4'd8;

  // input rules
  always_comb begin
    if (started) begin
      // inputs of each domain change only at its own rising edge
      if (!clk_rise) begin
        assume (rst_n == rst_n_before);
        assume (disp_valid == disp_valid_before);
        assume (disp_instr == disp_instr_before);
        assume (lsu_ld_valid == lsu_ld_valid_before);
        assume (lsu_ld_data == lsu_ld_data_before);
        assume (lsu_st_ready == lsu_st_ready_before);
      end
      if (!axi_rise) begin
        assume (axi_rst_n == axi_rst_n_before);
        assume (s_axi_awvalid == s_axi_awvalid_before);
        assume (s_axi_awaddr == s_axi_awaddr_before);
        assume (s_axi_wvalid == s_axi_wvalid_before);
        assume (s_axi_wdata == s_axi_wdata_before);
        assume (s_axi_wstrb == s_axi_wstrb_before);
        assume (s_axi_bready == s_axi_bready_before);
        assume (s_axi_arvalid == s_axi_arvalid_before);
        assume (s_axi_araddr == s_axi_araddr_before);
        assume (s_axi_rready == s_axi_rready_before);
      end

      // minimum reset lengths, 8 clk and 4 axi_clk cycles
      if (reset_edges != 4'd0 && reset_edges != 4'd8) begin
        assume (!rst_n);
      end
      if (axi_reset_edges != 3'd0 && axi_reset_edges != 3'd4) begin
        assume (!axi_rst_n);
      end

      // an offer stays, unchanged, until it is taken, unless its domain's reset was sampled low
      if (clk_rise && rst_n_before) begin
        if (disp_valid_before && !disp_ready_before) begin
          assume (disp_valid && disp_instr == disp_instr_before);
        end
        if (lsu_ld_valid_before && !lsu_ld_ready_before) begin
          assume (lsu_ld_valid && lsu_ld_data == lsu_ld_data_before);
        end
      end
      if (axi_rise && axi_rst_n_before) begin
        if (s_axi_awvalid_before && !s_axi_awready_before) begin
          assume (s_axi_awvalid && s_axi_awaddr == s_axi_awaddr_before);
        end
        if (s_axi_wvalid_before && !s_axi_wready_before) begin
          assume (s_axi_wvalid && s_axi_wdata == s_axi_wdata_before && s_axi_wstrb == s_axi_wstrb_before);
        end
        if (s_axi_arvalid_before && !s_axi_arready_before) begin
          assume (s_axi_arvalid && s_axi_araddr == s_axi_araddr_before);
        end
      end
    end

    // a first reset of both domains, with no mutant on
    if (ARMED_AFTER_RESET != 0 && start_edges != 4'd8) begin
      assume (!rst_n);
    end
    if (ARMED_AFTER_RESET != 0 && start_edges < 4'd8) begin
      assume (!axi_rst_n);
    end
  end

  // ports of the two copies
  always_comb begin
    if (!REACH) begin
      disp_ready_equal: assert (clean_disp_ready == mutant_disp_ready);
      cmpl_equal: assert (clean_cmpl_valid == mutant_cmpl_valid && clean_cmpl_tag == mutant_cmpl_tag &&
        clean_cmpl_error == mutant_cmpl_error);
      load_port_equal: assert (clean_lsu_ld_ready == mutant_lsu_ld_ready);
      store_port_equal: assert (clean_lsu_st_valid == mutant_lsu_st_valid && clean_lsu_st_data == mutant_lsu_st_data);
      axi_write_equal: assert (clean_s_axi_awready == mutant_s_axi_awready && clean_s_axi_wready == mutant_s_axi_wready &&
        clean_s_axi_bvalid == mutant_s_axi_bvalid && clean_s_axi_bresp == mutant_s_axi_bresp);
      axi_read_equal: assert (clean_s_axi_arready == mutant_s_axi_arready && clean_s_axi_rvalid == mutant_s_axi_rvalid &&
        clean_s_axi_rdata == mutant_s_axi_rdata && clean_s_axi_rresp == mutant_s_axi_rresp);
      scan_out_equal: assert (clean_scan_out == mutant_scan_out);
    end
  end

  // The register files are not kept, so the copies' writes to them are compared instead.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_writes
    always_comb begin
      if (!REACH) begin
        bank_writes_equal: assert (clean_write_trace[136*bank +: 136] == mutant_write_trace[136*bank +: 136]);
      end
    end
  end

  // reach
  // A goal is written as an assertion that it is never met, so a counterexample is the trace that meets it.
  always_comb begin
    if (REACH && started) begin
      reset_after_start: assert (!(clk_rise && start_edges == 4'd8 && rst_n_sampled && !rst_n_before));
      dispatch_taken: assert (!(clk_rise && rst_n_before && disp_valid_before && disp_ready_before));
      axi_write_taken: assert (!(axi_rise && axi_rst_n_before && s_axi_awvalid_before && s_axi_awready_before &&
        s_axi_wvalid_before && s_axi_wready_before));
      axi_read_taken: assert (!(axi_rise && axi_rst_n_before && s_axi_arvalid_before && s_axi_arready_before));
    end
  end

endmodule
