module dittany_vrf_r64 (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         disp_valid,
  input  logic [63:0]  disp_instr,
  output logic         disp_ready,
  output logic         cmpl_valid,
  output logic [7:0]   cmpl_tag,
  output logic         cmpl_error,
  input  logic         lsu_ld_valid,
  input  logic [255:0] lsu_ld_data,
  output logic         lsu_ld_ready,
  output logic         lsu_st_valid,
  output logic [255:0] lsu_st_data,
  input  logic         lsu_st_ready,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  logic [3:0]        lane_rst_n;
  logic [3:0]        lane_clk_en;
  logic [3:0][3:0]   ctl_rd_en;
  logic [3:0][27:0]  ctl_rd_addr;
  logic [3:0][1:0]   ctl_rd_rot;
  logic [3:0][1:0]   ctl_rd_dest;
  logic [3:0]        ctl_rd_half;
  logic [3:0]        ctl_rd_buf;
  logic [3:0]        ctl_rd_store;
  logic [3:0]        ctl_rd_sel;
  logic [3:0][3:0]   ctl_wr_en;
  logic [3:0][27:0]  ctl_wr_addr;
  logic [3:0][1:0]   ctl_wr_rot;
  logic [3:0]        ctl_wr_load;
  logic [3:0]        ctl_wr_sel;
  logic [3:0]        ctl_strip_we;
  logic [3:0][1:0]   ctl_strip_beat;
  logic [3:0]        ctl_strip_buf;
  logic [3:0]        ctl_mac_en;
  logic [3:0][3:0]   ctl_mac_k;
  logic [3:0]        ctl_mac_first;
  logic [3:0]        ctl_mac_last;
  logic [3:0]        ctl_mac_abuf;
  logic [3:0]        ctl_mac_sbuf;
  logic [3:0][127:0] dn_data;
  logic [3:0][127:0] up_data;

  // spine
  vrf_spine #(
    .REGISTERS (64)
  ) u_spine (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24:20]),
    .scan_out       (scan_out[24:20]),
    .disp_instr     (disp_instr),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .cmpl_valid     (cmpl_valid),
    .cmpl_tag       (cmpl_tag),
    .cmpl_error     (cmpl_error),
    .lsu_ld_valid   (lsu_ld_valid),
    .lsu_ld_data    (lsu_ld_data),
    .lsu_ld_ready   (lsu_ld_ready),
    .lsu_st_valid   (lsu_st_valid),
    .lsu_st_data    (lsu_st_data),
    .lsu_st_ready   (lsu_st_ready),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .lane_rst_n     (lane_rst_n),
    .lane_clk_en    (lane_clk_en),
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
    .dn_data        (dn_data),
    .up_data        (up_data)
  );

  // lanes, chain n of lane L on scan bit 5L + n
  vrf_lane_r64 u_lane0 (
    .clk            (clk),
    .clk_en         (lane_clk_en[0]),
    .rst_n          (lane_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0]),
    .ctl_rd_en      (ctl_rd_en[0]),
    .ctl_rd_addr    (ctl_rd_addr[0]),
    .ctl_rd_rot     (ctl_rd_rot[0]),
    .ctl_rd_dest    (ctl_rd_dest[0]),
    .ctl_rd_half    (ctl_rd_half[0]),
    .ctl_rd_buf     (ctl_rd_buf[0]),
    .ctl_rd_store   (ctl_rd_store[0]),
    .ctl_rd_sel     (ctl_rd_sel[0]),
    .ctl_wr_en      (ctl_wr_en[0]),
    .ctl_wr_addr    (ctl_wr_addr[0]),
    .ctl_wr_rot     (ctl_wr_rot[0]),
    .ctl_wr_load    (ctl_wr_load[0]),
    .ctl_wr_sel     (ctl_wr_sel[0]),
    .ctl_strip_we   (ctl_strip_we[0]),
    .ctl_strip_beat (ctl_strip_beat[0]),
    .ctl_strip_buf  (ctl_strip_buf[0]),
    .ctl_mac_en     (ctl_mac_en[0]),
    .ctl_mac_k      (ctl_mac_k[0]),
    .ctl_mac_first  (ctl_mac_first[0]),
    .ctl_mac_last   (ctl_mac_last[0]),
    .ctl_mac_abuf   (ctl_mac_abuf[0]),
    .ctl_mac_sbuf   (ctl_mac_sbuf[0]),
    .dn_data        (dn_data[0]),
    .up_data        (up_data[0])
  );

  vrf_lane_r64 u_lane1 (
    .clk            (clk),
    .clk_en         (lane_clk_en[1]),
    .rst_n          (lane_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5]),
    .ctl_rd_en      (ctl_rd_en[1]),
    .ctl_rd_addr    (ctl_rd_addr[1]),
    .ctl_rd_rot     (ctl_rd_rot[1]),
    .ctl_rd_dest    (ctl_rd_dest[1]),
    .ctl_rd_half    (ctl_rd_half[1]),
    .ctl_rd_buf     (ctl_rd_buf[1]),
    .ctl_rd_store   (ctl_rd_store[1]),
    .ctl_rd_sel     (ctl_rd_sel[1]),
    .ctl_wr_en      (ctl_wr_en[1]),
    .ctl_wr_addr    (ctl_wr_addr[1]),
    .ctl_wr_rot     (ctl_wr_rot[1]),
    .ctl_wr_load    (ctl_wr_load[1]),
    .ctl_wr_sel     (ctl_wr_sel[1]),
    .ctl_strip_we   (ctl_strip_we[1]),
    .ctl_strip_beat (ctl_strip_beat[1]),
    .ctl_strip_buf  (ctl_strip_buf[1]),
    .ctl_mac_en     (ctl_mac_en[1]),
    .ctl_mac_k      (ctl_mac_k[1]),
    .ctl_mac_first  (ctl_mac_first[1]),
    .ctl_mac_last   (ctl_mac_last[1]),
    .ctl_mac_abuf   (ctl_mac_abuf[1]),
    .ctl_mac_sbuf   (ctl_mac_sbuf[1]),
    .dn_data        (dn_data[1]),
    .up_data        (up_data[1])
  );

  vrf_lane_r64 u_lane2 (
    .clk            (clk),
    .clk_en         (lane_clk_en[2]),
    .rst_n          (lane_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10]),
    .ctl_rd_en      (ctl_rd_en[2]),
    .ctl_rd_addr    (ctl_rd_addr[2]),
    .ctl_rd_rot     (ctl_rd_rot[2]),
    .ctl_rd_dest    (ctl_rd_dest[2]),
    .ctl_rd_half    (ctl_rd_half[2]),
    .ctl_rd_buf     (ctl_rd_buf[2]),
    .ctl_rd_store   (ctl_rd_store[2]),
    .ctl_rd_sel     (ctl_rd_sel[2]),
    .ctl_wr_en      (ctl_wr_en[2]),
    .ctl_wr_addr    (ctl_wr_addr[2]),
    .ctl_wr_rot     (ctl_wr_rot[2]),
    .ctl_wr_load    (ctl_wr_load[2]),
    .ctl_wr_sel     (ctl_wr_sel[2]),
    .ctl_strip_we   (ctl_strip_we[2]),
    .ctl_strip_beat (ctl_strip_beat[2]),
    .ctl_strip_buf  (ctl_strip_buf[2]),
    .ctl_mac_en     (ctl_mac_en[2]),
    .ctl_mac_k      (ctl_mac_k[2]),
    .ctl_mac_first  (ctl_mac_first[2]),
    .ctl_mac_last   (ctl_mac_last[2]),
    .ctl_mac_abuf   (ctl_mac_abuf[2]),
    .ctl_mac_sbuf   (ctl_mac_sbuf[2]),
    .dn_data        (dn_data[2]),
    .up_data        (up_data[2])
  );

  vrf_lane_r64 u_lane3 (
    .clk            (clk),
    .clk_en         (lane_clk_en[3]),
    .rst_n          (lane_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15]),
    .ctl_rd_en      (ctl_rd_en[3]),
    .ctl_rd_addr    (ctl_rd_addr[3]),
    .ctl_rd_rot     (ctl_rd_rot[3]),
    .ctl_rd_dest    (ctl_rd_dest[3]),
    .ctl_rd_half    (ctl_rd_half[3]),
    .ctl_rd_buf     (ctl_rd_buf[3]),
    .ctl_rd_store   (ctl_rd_store[3]),
    .ctl_rd_sel     (ctl_rd_sel[3]),
    .ctl_wr_en      (ctl_wr_en[3]),
    .ctl_wr_addr    (ctl_wr_addr[3]),
    .ctl_wr_rot     (ctl_wr_rot[3]),
    .ctl_wr_load    (ctl_wr_load[3]),
    .ctl_wr_sel     (ctl_wr_sel[3]),
    .ctl_strip_we   (ctl_strip_we[3]),
    .ctl_strip_beat (ctl_strip_beat[3]),
    .ctl_strip_buf  (ctl_strip_buf[3]),
    .ctl_mac_en     (ctl_mac_en[3]),
    .ctl_mac_k      (ctl_mac_k[3]),
    .ctl_mac_first  (ctl_mac_first[3]),
    .ctl_mac_last   (ctl_mac_last[3]),
    .ctl_mac_abuf   (ctl_mac_abuf[3]),
    .ctl_mac_sbuf   (ctl_mac_sbuf[3]),
    .dn_data        (dn_data[3]),
    .up_data        (up_data[3])
  );

endmodule
