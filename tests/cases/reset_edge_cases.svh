// reset_edge cases: the output whose rise edge A is placed on, the stimulus that makes it rise, the
// resets applied, where rst_n's edge A falls, and the register read first while the AXI port stays open

// stimuli
localparam int STIMULUS_QUEUE_FULL = 0;
localparam int STIMULUS_LOAD = 1;
localparam int STIMULUS_STORE = 2;
localparam int STIMULUS_REFUSED = 3;
localparam int STIMULUS_LOAD_REPORT = 4;
localparam int STIMULUS_WRITE_ADDRESS_FIRST = 5;
localparam int STIMULUS_WRITE_DATA_FIRST = 6;
localparam int STIMULUS_READ_BEHIND_READ = 7;
localparam int STIMULUS_READ = 8;
localparam int STIMULUS_WRITE = 9;

// resets
localparam int RESET_CLK = 1;
localparam int RESET_AXI = 2;
localparam int RESET_BOTH = 3;

// Placement 0 puts rst_n's edge A on an axi_clk edge and placement 1 on the clk edge between two.
// For an AXI output, whose rise is always on an axi_clk edge, placement 1 puts rst_n's edge A one
// clk edge after axi_rst_n's. axi_rst_n's edge A is the first axi_clk edge at or after the rise.
localparam int RESET_EDGE_CASES = 51;
localparam int RESET_EDGE_CASE[RESET_EDGE_CASES][5] = '{
  // disp_ready, an entry of a full dispatch queue freed
  '{0, STIMULUS_QUEUE_FULL, RESET_CLK, 0, 'h008},
  '{0, STIMULUS_QUEUE_FULL, RESET_CLK, 1, 'h020},
  '{0, STIMULUS_QUEUE_FULL, RESET_BOTH, 0, 'h008},
  '{0, STIMULUS_QUEUE_FULL, RESET_BOTH, 1, 'h008},
  '{0, STIMULUS_QUEUE_FULL, RESET_AXI, 0, 'h008},

  // lsu_ld_ready, a LOAD that issues with its first beat on offer
  '{1, STIMULUS_LOAD, RESET_CLK, 0, 'h008},
  '{1, STIMULUS_LOAD, RESET_CLK, 1, 'h014},
  '{1, STIMULUS_LOAD, RESET_BOTH, 0, 'h008},
  '{1, STIMULUS_LOAD, RESET_BOTH, 1, 'h008},
  '{1, STIMULUS_LOAD, RESET_AXI, 0, 'h008},

  // lsu_st_valid, a STORE that issues with the port ready
  '{2, STIMULUS_STORE, RESET_CLK, 0, 'h008},
  '{2, STIMULUS_STORE, RESET_CLK, 1, 'h018},
  '{2, STIMULUS_STORE, RESET_BOTH, 0, 'h008},
  '{2, STIMULUS_STORE, RESET_BOTH, 1, 'h008},
  '{2, STIMULUS_STORE, RESET_AXI, 0, 'h008},

  // cmpl_valid, a refused word reported
  '{3, STIMULUS_REFUSED, RESET_CLK, 0, 'h008},
  '{3, STIMULUS_REFUSED, RESET_CLK, 1, 'h008},
  '{3, STIMULUS_REFUSED, RESET_CLK, 1, 'h01C},
  '{3, STIMULUS_REFUSED, RESET_BOTH, 0, 'h008},
  '{3, STIMULUS_REFUSED, RESET_BOTH, 1, 'h008},
  '{3, STIMULUS_REFUSED, RESET_AXI, 0, 'h008},

  // cmpl_valid, a LOAD reported
  '{3, STIMULUS_LOAD_REPORT, RESET_CLK, 0, 'h014},
  '{3, STIMULUS_LOAD_REPORT, RESET_CLK, 1, 'h014},
  '{3, STIMULUS_LOAD_REPORT, RESET_BOTH, 0, 'h008},
  '{3, STIMULUS_LOAD_REPORT, RESET_BOTH, 1, 'h008},
  '{3, STIMULUS_LOAD_REPORT, RESET_AXI, 0, 'h008},

  // s_axi_awready, a clearing write of STATUS with the address two cycles ahead of the data
  '{4, STIMULUS_WRITE_ADDRESS_FIRST, RESET_AXI, 0, 'h008},
  '{4, STIMULUS_WRITE_ADDRESS_FIRST, RESET_BOTH, 0, 'h008},
  '{4, STIMULUS_WRITE_ADDRESS_FIRST, RESET_BOTH, 1, 'h008},
  '{4, STIMULUS_WRITE_ADDRESS_FIRST, RESET_CLK, 0, 'h008},
  '{4, STIMULUS_WRITE_ADDRESS_FIRST, RESET_CLK, 1, 'h008},

  // s_axi_wready, the same write with the data two cycles ahead
  '{5, STIMULUS_WRITE_DATA_FIRST, RESET_AXI, 0, 'h008},
  '{5, STIMULUS_WRITE_DATA_FIRST, RESET_BOTH, 0, 'h008},
  '{5, STIMULUS_WRITE_DATA_FIRST, RESET_BOTH, 1, 'h008},
  '{5, STIMULUS_WRITE_DATA_FIRST, RESET_CLK, 0, 'h008},
  '{5, STIMULUS_WRITE_DATA_FIRST, RESET_CLK, 1, 'h008},

  // s_axi_arready, the response of a read taken with a second read on offer
  '{6, STIMULUS_READ_BEHIND_READ, RESET_AXI, 0, 'h008},
  '{6, STIMULUS_READ_BEHIND_READ, RESET_BOTH, 0, 'h008},
  '{6, STIMULUS_READ_BEHIND_READ, RESET_BOTH, 1, 'h008},
  '{6, STIMULUS_READ_BEHIND_READ, RESET_CLK, 0, 'h008},
  '{6, STIMULUS_READ_BEHIND_READ, RESET_CLK, 1, 'h008},

  // s_axi_bvalid, a clearing write of STATUS
  '{7, STIMULUS_WRITE, RESET_AXI, 0, 'h008},
  '{7, STIMULUS_WRITE, RESET_BOTH, 0, 'h008},
  '{7, STIMULUS_WRITE, RESET_BOTH, 1, 'h008},
  '{7, STIMULUS_WRITE, RESET_CLK, 0, 'h008},
  '{7, STIMULUS_WRITE, RESET_CLK, 1, 'h008},

  // s_axi_rvalid, a read of STATUS
  '{8, STIMULUS_READ, RESET_AXI, 0, 'h008},
  '{8, STIMULUS_READ, RESET_BOTH, 0, 'h008},
  '{8, STIMULUS_READ, RESET_BOTH, 1, 'h008},
  '{8, STIMULUS_READ, RESET_CLK, 0, 'h008},
  '{8, STIMULUS_READ, RESET_CLK, 1, 'h008}
};
