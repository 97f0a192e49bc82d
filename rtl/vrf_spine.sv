module vrf_spine #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int GROUP_BITS = NUMBER_BITS - 2,
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS),
  localparam int INSTR_BITS = REGISTERS > 32 ? 30 : 27
) (
  input  logic                           clk,
  input  logic                           axi_clk,
  input  logic                           rst_n,
  input  logic                           axi_rst_n,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                     scan_in,
  input  logic [63:0]                    disp_instr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                     scan_out,
  input  logic                           disp_valid,
  output logic                           disp_ready,
  output logic                           cmpl_valid,
  output logic [7:0]                     cmpl_tag,
  output logic                           cmpl_error,
  input  logic                           lsu_ld_valid,
  input  logic [255:0]                   lsu_ld_data,
  output logic                           lsu_ld_ready,
  output logic                           lsu_st_valid,
  output logic [255:0]                   lsu_st_data,
  input  logic                           lsu_st_ready,
  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  input  logic [31:0]                    s_axi_wdata,
  input  logic [3:0]                     s_axi_wstrb,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,
  output logic [3:0]                     lane_rst_n,
  output logic [3:0]                     lane_clk_en,
  output logic [3:0][3:0]                ctl_rd_en,
  output logic [3:0][4*ADDRESS_BITS-1:0] ctl_rd_addr,
  output logic [3:0][1:0]                ctl_rd_rot,
  output logic [3:0][1:0]                ctl_rd_dest,
  output logic [3:0]                     ctl_rd_half,
  output logic [3:0]                     ctl_rd_buf,
  output logic [3:0]                     ctl_rd_store,
  output logic [3:0]                     ctl_rd_sel,
  output logic [3:0][3:0]                ctl_wr_en,
  output logic [3:0][4*ADDRESS_BITS-1:0] ctl_wr_addr,
  output logic [3:0][1:0]                ctl_wr_rot,
  output logic [3:0]                     ctl_wr_load,
  output logic [3:0]                     ctl_wr_sel,
  output logic [3:0]                     ctl_strip_we,
  output logic [3:0][1:0]                ctl_strip_beat,
  output logic [3:0]                     ctl_strip_buf,
  output logic [3:0]                     ctl_mac_en,
  output logic [3:0][3:0]                ctl_mac_k,
  output logic [3:0]                     ctl_mac_first,
  output logic [3:0]                     ctl_mac_last,
  output logic [3:0]                     ctl_mac_abuf,
  output logic [3:0]                     ctl_mac_sbuf,
  output logic [3:0][127:0]              dn_data,
  input  logic [3:0][127:0]              up_data
);

  logic                        reset;
  logic                        reset_request;
  logic                        settled;
  logic                        sequencer_clk;
  logic                        load_clk;
  logic                        store_clk;
  logic                        store_control_clk;
  logic                        sequencer_enable;
  logic                        load_store_enable;
  logic                        tmma_active;
  logic                        load_store_active;
  logic                        lanes_active;
  logic                        status_active;

  logic                        head_valid;
  logic [7:0]                  head_tag;
  logic                        head_is_load;
  logic                        head_is_store;
  logic                        head_is_tmma;
  logic                        head_transposed;
  logic                        head_refused;
  logic [NUMBER_BITS-1:0]      head_vr;
  logic [NUMBER_BITS-1:0]      head_va;
  logic [NUMBER_BITS-1:0]      head_vb;
  logic                        queue_pending;

  logic [1:0]                  issue_tmma;
  logic [1:0]                  tmma_start;
  logic                        tmma_start_transposed;
  logic [1:0]                  tmma_running;
  logic                        issue_load;
  logic                        issue_store;
  logic                        issue_refused;
  logic                        pop;
  logic                        stall;
  logic [1:0]                  tmma_busy;
  logic [1:0][NUMBER_BITS-1:0] tmma_va;
  logic [1:0][NUMBER_BITS-1:0] tmma_vb;
  logic [1:0][GROUP_BITS-1:0]  tmma_group;
  logic [1:0][7:0]             tmma_tag;
  logic                        load_busy;
  logic [NUMBER_BITS-1:0]      load_vd;
  logic [7:0]                  load_tag;
  logic                        store_busy;
  logic [NUMBER_BITS-1:0]      store_vs;
  logic [7:0]                  store_tag;

  logic [1:0]                  tmma_late;
  logic [1:0]                  tmma_a_done;
  logic [1:0]                  tmma_b_done;
  logic [1:0]                  tmma_finish;
  logic [1:0]                  tmma_writing;
  logic [3:0]                  tmma_rd_lanes;
  logic [4*ADDRESS_BITS-1:0]   tmma_rd_addr;
  logic [1:0]                  tmma_rd_rot;
  logic [1:0]                  tmma_rd_dest;
  logic                        tmma_rd_half;
  logic                        tmma_rd_buf;
  logic                        tmma_rd_sel;
  logic                        tmma_wr;
  logic [4*ADDRESS_BITS-1:0]   tmma_wr_addr;
  logic [1:0]                  tmma_wr_rot;
  logic                        tmma_wr_sel;
  logic                        strip_we;
  logic [1:0]                  strip_beat;
  logic                        strip_buf;
  logic [1:0]                  strip_source;
  logic                        strip_transposed;
  logic                        mac_en;
  logic [3:0]                  mac_k;
  logic                        mac_first;
  logic                        mac_last;
  logic                        mac_abuf;
  logic                        mac_sbuf;
  logic                        down_link_free;
  logic                        down_link_free_next;

  logic                        load_transfer;
  logic [1:0]                  load_lane;
  logic [3:0]                  load_banks;
  logic [ADDRESS_BITS-1:0]     load_addr;
  logic [1:0]                  load_rot;
  logic                        load_sel;
  logic [127:0]                load_data;
  logic                        load_finish;

  logic                        store_read;
  logic [1:0]                  store_lane;
  logic [3:0]                  store_banks;
  logic [ADDRESS_BITS-1:0]     store_addr;
  logic [1:0]                  store_rot;
  logic                        store_sel;
  logic                        store_read_done;
  logic                        store_finish;

  logic [3:0]                  uplink_read;
  logic [3:0]                  uplink_capture;
  logic [3:0][127:0]           spine_in;

  logic                        report_shown;
  logic [1:0]                  report_kind;
  logic [2:0]                  completion_used;
  logic                        completion_pending;

  logic                        count_enable;
  logic                        busy;
  logic                        error_flag;
  logic                        status_clear;
  logic [31:0]                 tmma_count;
  logic [31:0]                 load_count;
  logic [31:0]                 store_count;
  logic [31:0]                 error_count;
  logic [31:0]                 stall_count;

  logic [3:0]                  strip_reads;
  logic [3:0]                  strip_source_lane;

  // scan chains are stitched after synthesis
  assign scan_out = 5'd0;

  // reset distribution and lane clock enables
  vrf_reset_control u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .active      (lanes_active),
    .reset       (reset),
    .settled     (settled),
    .lane_rst_n  (lane_rst_n),
    .lane_clk_en (lane_clk_en)
  );

  // The handshake outputs take rst_n as sampled at this edge, so that they are low in the cycle
  // after edge A, while the reset register acts only at A + 1.
  assign reset_request = !rst_n;

  // Each unit clock runs while its kind waits at the queue head, whether it issues or not,
  // to keep the scoreboard's conflict logic off the gate's enable.
  assign tmma_active = tmma_busy != 2'b00 || (head_valid && head_is_tmma);
  assign load_store_active = load_busy || store_busy || (head_valid && (head_is_load || head_is_store));
  assign lanes_active = tmma_active || load_store_active;
  assign sequencer_enable = reset || lanes_active;

  // The load and store gates also open on the port's rst_n, because the engines clear their handshake
  // outputs at edge A, before the reset register acts.
  assign load_store_enable = reset || reset_request || load_store_active;

  vrf_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (sequencer_enable),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // The load and store engines have a gate each on one enable, so that the load port's registers can be
  // clocked ahead of the store port's in the clock tree.
  vrf_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_store_enable),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  vrf_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (load_store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // The store registers that lsu_st_ready reaches have a gate of their own, on the same enable, so that the
  // clock tree can clock them ahead of the rest of the store engine.
  vrf_clock_gate u_store_control_gate (
    .clk         (clk),
    .enable      (load_store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_control_clk)
  );

  // dispatch queue
  vrf_dispatch #(
    .REGISTERS (REGISTERS)
  ) u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .reset_request   (reset_request),
    .settled         (settled),
    .disp_valid      (disp_valid),
    .disp_instr      (disp_instr[INSTR_BITS-1:0]),
    .disp_ready      (disp_ready),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_is_load    (head_is_load),
    .head_is_store   (head_is_store),
    .head_is_tmma    (head_is_tmma),
    .head_transposed (head_transposed),
    .head_refused    (head_refused),
    .head_vr         (head_vr),
    .head_va         (head_va),
    .head_vb         (head_vb),
    .pending         (queue_pending)
  );

  // scoreboard and issue
  vrf_scoreboard #(
    .REGISTERS (REGISTERS)
  ) u_scoreboard (
    .clk             (clk),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .head_is_load    (head_is_load),
    .head_is_store   (head_is_store),
    .head_is_tmma    (head_is_tmma),
    .head_transposed (head_transposed),
    .head_refused    (head_refused),
    .head_vr         (head_vr),
    .head_va         (head_va),
    .head_vb         (head_vb),
    .tmma_late       (tmma_late),
    .tmma_a_done     (tmma_a_done),
    .tmma_b_done     (tmma_b_done),
    .tmma_finish     (tmma_finish),
    .load_finish     (load_finish),
    .store_read_done (store_read_done),
    .store_finish    (store_finish),
    .completion_used (completion_used),
    .tmma_writing    (tmma_writing),
    .load_writing    (load_transfer),
    .issue_tmma      (issue_tmma),
    .tmma_start      (tmma_start),
    .tmma_start_transposed (tmma_start_transposed),
    .tmma_running    (tmma_running),
    .issue_load      (issue_load),
    .issue_store     (issue_store),
    .issue_refused   (issue_refused),
    .pop             (pop),
    .stall           (stall),
    .tmma_busy       (tmma_busy),
    .tmma_va         (tmma_va),
    .tmma_vb         (tmma_vb),
    .tmma_group      (tmma_group),
    .tmma_tag        (tmma_tag),
    .load_busy       (load_busy),
    .load_vd         (load_vd),
    .load_tag        (load_tag),
    .store_busy      (store_busy),
    .store_vs        (store_vs),
    .store_tag       (store_tag)
  );

  // TMMA schedule
  vrf_sequencer #(
    .REGISTERS (REGISTERS)
  ) u_sequencer (
    .clk                 (sequencer_clk),
    .reset               (reset),
    .busy                (tmma_running),
    .start               (tmma_start),
    .start_transposed    (tmma_start_transposed),
    .va                  (tmma_va),
    .vb                  (tmma_vb),
    .group               (tmma_group),
    .late                (tmma_late),
    .a_done              (tmma_a_done),
    .b_done              (tmma_b_done),
    .finish              (tmma_finish),
    .writing             (tmma_writing),
    .rd_lanes            (tmma_rd_lanes),
    .rd_addr             (tmma_rd_addr),
    .rd_rot              (tmma_rd_rot),
    .rd_dest             (tmma_rd_dest),
    .rd_half             (tmma_rd_half),
    .rd_buf              (tmma_rd_buf),
    .rd_sel              (tmma_rd_sel),
    .wr                  (tmma_wr),
    .wr_addr             (tmma_wr_addr),
    .wr_rot              (tmma_wr_rot),
    .wr_sel              (tmma_wr_sel),
    .strip_we            (strip_we),
    .strip_beat          (strip_beat),
    .strip_buf           (strip_buf),
    .strip_source        (strip_source),
    .strip_transposed    (strip_transposed),
    .mac_en              (mac_en),
    .mac_k               (mac_k),
    .mac_first           (mac_first),
    .mac_last            (mac_last),
    .mac_abuf            (mac_abuf),
    .mac_sbuf            (mac_sbuf),
    .down_link_free      (down_link_free),
    .down_link_free_next (down_link_free_next)
  );

  // load-store path
  vrf_load_engine #(
    .REGISTERS (REGISTERS)
  ) u_load (
    .clk                 (load_clk),
    .reset               (reset),
    .reset_request       (reset_request),
    .busy                (load_busy),
    .start               (issue_load),
    .vd                  (load_vd),
    .down_link_free      (down_link_free),
    .down_link_free_next (down_link_free_next),
    .lsu_ld_valid        (lsu_ld_valid),
    .lsu_ld_data         (lsu_ld_data),
    .lsu_ld_ready        (lsu_ld_ready),
    .transfer            (load_transfer),
    .transfer_lane       (load_lane),
    .transfer_banks      (load_banks),
    .transfer_addr       (load_addr),
    .transfer_rot        (load_rot),
    .transfer_sel        (load_sel),
    .transfer_data       (load_data),
    .finish              (load_finish)
  );

  vrf_store_engine #(
    .REGISTERS (REGISTERS)
  ) u_store (
    .clk            (store_clk),
    .control_clk    (store_control_clk),
    .reset          (reset),
    .reset_request  (reset_request),
    .start          (issue_store),
    .vs             (store_vs),
    .lane_read_free (~tmma_rd_lanes),
    .spine_in       (spine_in),
    .lsu_st_ready   (lsu_st_ready),
    .lsu_st_valid   (lsu_st_valid),
    .lsu_st_data    (lsu_st_data),
    .read           (store_read),
    .read_lane      (store_lane),
    .read_banks     (store_banks),
    .read_addr      (store_addr),
    .read_rot       (store_rot),
    .read_sel       (store_sel),
    .read_done      (store_read_done),
    .finish         (store_finish)
  );

  // lane control registers
  vrf_lane_control #(
    .REGISTERS (REGISTERS)
  ) u_lane_control (
    .clk            (sequencer_clk),
    .reset          (reset),
    .tmma_rd_lanes  (tmma_rd_lanes),
    .tmma_rd_addr   (tmma_rd_addr),
    .tmma_rd_rot    (tmma_rd_rot),
    .tmma_rd_dest   (tmma_rd_dest),
    .tmma_rd_half   (tmma_rd_half),
    .tmma_rd_buf    (tmma_rd_buf),
    .tmma_rd_sel    (tmma_rd_sel),
    .tmma_wr        (tmma_wr),
    .tmma_wr_addr   (tmma_wr_addr),
    .tmma_wr_rot    (tmma_wr_rot),
    .tmma_wr_sel    (tmma_wr_sel),
    .strip_we       (strip_we),
    .strip_beat     (strip_beat),
    .strip_buf      (strip_buf),
    .mac_en         (mac_en),
    .mac_k          (mac_k),
    .mac_first      (mac_first),
    .mac_last       (mac_last),
    .mac_abuf       (mac_abuf),
    .mac_sbuf       (mac_sbuf),
    .load_transfer  (load_transfer),
    .load_lane      (load_lane),
    .load_banks     (load_banks),
    .load_addr      (load_addr),
    .load_rot       (load_rot),
    .load_sel       (load_sel),
    .store_read     (store_read),
    .store_lane     (store_lane),
    .store_banks    (store_banks),
    .store_addr     (store_addr),
    .store_rot      (store_rot),
    .store_sel      (store_sel),
    .ctl_rd_en      (ctl_rd_en),
    .ctl_rd_addr    (ctl_rd_addr),
    .ctl_rd_rot     (ctl_rd_rot),
    .ctl_rd_dest    (ctl_rd_dest),
    .ctl_rd_half    (ctl_rd_half),
    .ctl_rd_buf     (ctl_rd_buf),
    .ctl_rd_store   (ctl_rd_store),
    .ctl_rd_sel     (ctl_rd_sel),
    .ctl_wr_en      (ctl_wr_en),
    .ctl_wr_addr    (ctl_wr_addr),
    .ctl_wr_rot     (ctl_wr_rot),
    .ctl_wr_load    (ctl_wr_load),
    .ctl_wr_sel     (ctl_wr_sel),
    .ctl_strip_we   (ctl_strip_we),
    .ctl_strip_beat (ctl_strip_beat),
    .ctl_strip_buf  (ctl_strip_buf),
    .ctl_mac_en     (ctl_mac_en),
    .ctl_mac_k      (ctl_mac_k),
    .ctl_mac_first  (ctl_mac_first),
    .ctl_mac_last   (ctl_mac_last),
    .ctl_mac_abuf   (ctl_mac_abuf),
    .ctl_mac_sbuf   (ctl_mac_sbuf),
    .uplink_read    (uplink_read)
  );

  // crossbar and gather
  vrf_crossbar u_crossbar (
    .clk              (sequencer_clk),
    .reset            (reset),
    .up_data          (up_data),
    .uplink_read      (uplink_read),
    .strip_we         (strip_we),
    .strip_source     (strip_source),
    .strip_transposed (strip_transposed),
    .load_transfer    (load_transfer),
    .load_lane        (load_lane),
    .load_data        (load_data),
    .spine_in         (spine_in),
    .uplink_capture   (uplink_capture),
    .dn_data          (dn_data)
  );

  // completion queue
  vrf_completion u_completion (
    .clk           (clk),
    .reset         (reset),
    .reset_request (reset_request),
    .tmma_finish   (tmma_finish),
    .tmma_tag      (tmma_tag),
    .load_finish   (load_finish),
    .load_tag      (load_tag),
    .store_finish  (store_finish),
    .store_tag     (store_tag),
    .refused_issue (issue_refused),
    .refused_tag   (head_tag),
    .cmpl_valid    (cmpl_valid),
    .cmpl_tag      (cmpl_tag),
    .cmpl_error    (cmpl_error),
    .report_shown  (report_shown),
    .report_kind   (report_kind),
    .used          (completion_used),
    .pending       (completion_pending)
  );

  // event counters and status
  assign status_active = queue_pending || lanes_active || completion_pending;

  vrf_counters u_counters (
    .clk          (clk),
    .reset        (reset),
    .count_enable (count_enable),
    .report       (report_shown),
    .report_kind  (report_kind),
    .stall        (stall),
    .active       (status_active),
    .tmma_count   (tmma_count),
    .load_count   (load_count),
    .store_count  (store_count),
    .error_count  (error_count),
    .stall_count  (stall_count),
    .busy         (busy),
    .error_clear  (status_clear),
    .error_flag   (error_flag)
  );

  // control registers
  vrf_axi_regs #(
    .REGISTERS (REGISTERS)
  ) u_axi_regs (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .busy          (busy),
    .tmma_count    (tmma_count),
    .load_count    (load_count),
    .store_count   (store_count),
    .error_count   (error_count),
    .stall_count   (stall_count),
    .error_flag    (error_flag),
    .count_enable  (count_enable),
    .status_clear  (status_clear)
  );

  // A strip beat enters the spine output register five edges after its read command,
  // three after the bank read, one after the spine input register took it.
  assign strip_reads = tmma_rd_dest == 2'd3 ? tmma_rd_lanes : 4'b0000;
  assign strip_source_lane = 4'b0001 << strip_source;

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  strip_from_read: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> strip_we |-> ($past(strip_reads, 5) == strip_source_lane) && ($past(uplink_capture, 1) & strip_source_lane) != 4'b0000
  );

  read_to_strip: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> ($past(strip_reads, 5) != 4'b0000) && !$past(reset, 5) |-> strip_we && strip_source_lane == $past(strip_reads, 5)
  );

endmodule
