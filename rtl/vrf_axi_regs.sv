module vrf_axi_regs #(
  parameter int REGISTERS = 32
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        busy,
  input  logic [31:0] tmma_count,
  input  logic [31:0] load_count,
  input  logic [31:0] store_count,
  input  logic [31:0] error_count,
  input  logic [31:0] stall_count,
  input  logic        error_flag,
  output logic        count_enable,
  output logic        status_clear
);

  localparam logic [31:0] IDENTITY = 32'h4456_0204;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] VREG_COUNT_ADDR = 12'h00C;
  localparam logic [11:0] TMMA_COUNT_ADDR = 12'h010;
  localparam logic [11:0] LOAD_COUNT_ADDR = 12'h014;
  localparam logic [11:0] STORE_COUNT_ADDR = 12'h018;
  localparam logic [11:0] ERROR_COUNT_ADDR = 12'h01C;
  localparam logic [11:0] STALL_COUNT_ADDR = 12'h020;

  logic        axi_rst_n_q;
  logic        reset;
  logic        write_offer;
  logic        write_take;
  logic [11:0] write_addr_q;
  logic        write_bit_q;
  logic        write_clear_q;
  logic        read_take;
  logic        read_pending_q;
  logic [11:0] read_addr_q;
  logic        count_enable_seen_q;
  logic        busy_seen_q;
  logic        error_seen_q;
  logic [31:0] tmma_count_seen_q;
  logic [31:0] load_count_seen_q;
  logic [31:0] store_count_seen_q;
  logic [31:0] error_count_seen_q;
  logic [31:0] stall_count_seen_q;
  logic [31:0] read_word;

  // reset port register
  always_ff @(posedge axi_clk) begin
    axi_rst_n_q <= axi_rst_n;
  end

  assign reset = !axi_rst_n_q;

  // Address and data are taken together. Ready rises the cycle after both valids are
  // seen, and a valid may not fall before it is taken, so ready alone marks the take.
  assign write_offer = s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
  assign write_take = s_axi_awready;

  // The handshake outputs fall at the edge that first samples axi_rst_n low, so that no
  // transfer is taken while the reset register acts.
  always_ff @(posedge axi_clk) begin
    if (reset || !axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_awready <= write_offer;
      s_axi_wready <= write_offer;
      s_axi_bvalid <= write_take || (s_axi_bvalid && !s_axi_bready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_offer) begin
      write_addr_q <= s_axi_awaddr;
      write_bit_q <= s_axi_wdata[0];
      write_clear_q <= s_axi_wdata[1];
    end
  end

  // CTRL
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      count_enable <= 1'b1;
    end else if (write_take && write_addr_q == CTRL_ADDR) begin
      count_enable <= write_bit_q;
    end
  end

  // STATUS write, one to clear ERROR in the clk domain
  assign status_clear = write_take && write_addr_q == STATUS_ADDR && write_clear_q;

  // read handshake
  assign read_take = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (reset || !axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= !read_take && !read_pending_q && !(s_axi_rvalid && !s_axi_rready);
      s_axi_rvalid <= read_pending_q || (s_axi_rvalid && !s_axi_rready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_take;
    end
  end

  // The readable registers are sampled at the edge that takes the address, the clk
  // domain's BUSY and counters being plain registers timed as a synchronous crossing.
  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      read_addr_q <= s_axi_araddr;
      count_enable_seen_q <= count_enable;
      busy_seen_q <= busy;
      error_seen_q <= error_flag;
      tmma_count_seen_q <= tmma_count;
      load_count_seen_q <= load_count;
      store_count_seen_q <= store_count;
      error_count_seen_q <= error_count;
      stall_count_seen_q <= stall_count;
    end
  end

  always_comb begin
    case (read_addr_q)
      ID_ADDR: read_word = IDENTITY;
      CTRL_ADDR: read_word = {31'd0, count_enable_seen_q};
      STATUS_ADDR: read_word = {30'd0, error_seen_q, busy_seen_q};
      TMMA_COUNT_ADDR: read_word = tmma_count_seen_q;
      LOAD_COUNT_ADDR: read_word = load_count_seen_q;
      STORE_COUNT_ADDR: read_word = store_count_seen_q;
      ERROR_COUNT_ADDR: read_word = error_count_seen_q;
      STALL_COUNT_ADDR: read_word = stall_count_seen_q;
      default: read_word = 32'd0;
    endcase

    // The 32-register block leaves VREG_COUNT unlisted, so that it reads zero there with no logic added.
    if (REGISTERS != 32 && read_addr_q == VREG_COUNT_ADDR) begin
      read_word = 32'(REGISTERS);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      s_axi_rdata <= 32'd0;
    end else if (read_pending_q) begin
      s_axi_rdata <= read_word;
    end
  end

  // every access is answered OKAY
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  write_after_offer: assert property (
    @(posedge axi_clk) disable iff (reset)
    1'b1 |=> s_axi_awready |-> s_axi_awvalid && s_axi_wvalid
  );

endmodule
