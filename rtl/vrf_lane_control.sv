module vrf_lane_control #(
  parameter int REGISTERS = 32,
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic [3:0]                     tmma_rd_lanes,
  input  logic [4*ADDRESS_BITS-1:0]      tmma_rd_addr,
  input  logic [1:0]                     tmma_rd_rot,
  input  logic [1:0]                     tmma_rd_dest,
  input  logic                           tmma_rd_half,
  input  logic                           tmma_rd_buf,
  input  logic                           tmma_rd_sel,
  input  logic                           tmma_wr,
  input  logic [4*ADDRESS_BITS-1:0]      tmma_wr_addr,
  input  logic [1:0]                     tmma_wr_rot,
  input  logic                           tmma_wr_sel,
  input  logic                           strip_we,
  input  logic [1:0]                     strip_beat,
  input  logic                           strip_buf,
  input  logic                           mac_en,
  input  logic [3:0]                     mac_k,
  input  logic                           mac_first,
  input  logic                           mac_last,
  input  logic                           mac_abuf,
  input  logic                           mac_sbuf,
  input  logic                           load_transfer,
  input  logic [1:0]                     load_lane,
  input  logic [3:0]                     load_banks,
  input  logic [ADDRESS_BITS-1:0]        load_addr,
  input  logic [1:0]                     load_rot,
  input  logic                           load_sel,
  input  logic                           store_read,
  input  logic [1:0]                     store_lane,
  input  logic [3:0]                     store_banks,
  input  logic [ADDRESS_BITS-1:0]        store_addr,
  input  logic [1:0]                     store_rot,
  input  logic                           store_sel,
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
  output logic [3:0]                     uplink_read
);

  localparam logic [1:0] TO_UP_LINK = 2'd3;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic tmma_read;
    logic load_here;
    logic store_here;

    assign tmma_read = tmma_rd_lanes[lane];
    assign load_here = load_transfer && load_lane == 2'(lane);
    assign store_here = store_read && store_lane == 2'(lane);

    // enables and destination
    always_ff @(posedge clk) begin
      if (reset) begin
        ctl_rd_en[lane] <= 4'b0000;
        ctl_rd_dest[lane] <= 2'd0;
        ctl_wr_en[lane] <= 4'b0000;
        ctl_wr_load[lane] <= 1'b0;
        ctl_strip_we[lane] <= 1'b0;
        ctl_mac_en[lane] <= 1'b0;
      end else begin
        ctl_rd_en[lane] <= (tmma_read ? 4'b1111 : 4'b0000) | (store_here ? store_banks : 4'b0000);
        ctl_rd_dest[lane] <= (tmma_read ? tmma_rd_dest : 2'd0) | (store_here ? TO_UP_LINK : 2'd0);
        ctl_wr_en[lane] <= (tmma_wr ? 4'b1111 : 4'b0000) | (load_here ? load_banks : 4'b0000);
        ctl_wr_load[lane] <= load_here;
        ctl_strip_we[lane] <= strip_we;
        ctl_mac_en[lane] <= mac_en;
      end
    end

    // addresses and selects
    always_ff @(posedge clk) begin
      ctl_rd_addr[lane] <= (tmma_read ? tmma_rd_addr : '0) | (store_here ? {4{store_addr}} : '0);
      ctl_rd_rot[lane] <= (tmma_read ? tmma_rd_rot : 2'd0) | (store_here ? store_rot : 2'd0);
      ctl_rd_half[lane] <= tmma_read && tmma_rd_half;
      ctl_rd_buf[lane] <= tmma_read && tmma_rd_buf;
      ctl_rd_store[lane] <= store_here;
      ctl_rd_sel[lane] <= (tmma_read && tmma_rd_sel) || (store_here && store_sel);
      ctl_wr_addr[lane] <= tmma_wr_addr | (load_here ? {4{load_addr}} : '0);
      ctl_wr_rot[lane] <= tmma_wr_rot | (load_here ? load_rot : 2'd0);
      ctl_wr_sel[lane] <= tmma_wr_sel || (load_here && load_sel);
      ctl_strip_beat[lane] <= strip_beat;
      ctl_strip_buf[lane] <= strip_buf;
      ctl_mac_k[lane] <= mac_k;
      ctl_mac_first[lane] <= mac_first;
      ctl_mac_last[lane] <= mac_last;
      ctl_mac_abuf[lane] <= mac_abuf;
      ctl_mac_sbuf[lane] <= mac_sbuf;
    end

    assign uplink_read[lane] = ctl_rd_en[lane] != 4'b0000 && ctl_rd_dest[lane] == TO_UP_LINK;

    // one read command, one write command and one down-link word per lane and cycle
    // Each check starts a clock after its attempt, so that it is disabled by the reset
    // register before it can judge a random power-up state.
    read_command_single: assert property (
      @(posedge clk) disable iff (reset)
      1'b1 |=> !(tmma_read && store_here)
    );

    write_command_single: assert property (
      @(posedge clk) disable iff (reset)
      1'b1 |=> !(tmma_wr && load_here)
    );

    down_link_single: assert property (
      @(posedge clk) disable iff (reset)
      1'b1 |=> !(strip_we && load_here)
    );
  end

endmodule
