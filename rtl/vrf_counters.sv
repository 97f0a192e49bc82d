module vrf_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        count_enable,
  input  logic        report,
  input  logic [1:0]  report_kind,
  input  logic        stall,
  input  logic        active,
  output logic [31:0] tmma_count,
  output logic [31:0] load_count,
  output logic [31:0] store_count,
  output logic [31:0] error_count,
  output logic [31:0] stall_count,
  output logic        busy,
  input  logic        error_clear,
  output logic        error_flag
);

  localparam logic [1:0] KIND_TMMA = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;

  logic counting;
  logic error_set;
  logic error_clear_seen;

  // COUNT_EN is read straight from CTRL in the axi_clk domain as a timed synchronous
  // crossing, so a write acts on events from the next clk edge on.
  assign counting = report && count_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      tmma_count <= 32'd0;
      load_count <= 32'd0;
      store_count <= 32'd0;
      error_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      if (counting && report_kind == KIND_TMMA) begin
        tmma_count <= tmma_count + 32'd1;
      end
      if (counting && report_kind == KIND_LOAD) begin
        load_count <= load_count + 32'd1;
      end
      if (counting && report_kind == KIND_STORE) begin
        store_count <= store_count + 32'd1;
      end
      if (counting && report_kind == KIND_REFUSED) begin
        error_count <= error_count + 32'd1;
      end
      if (stall && count_enable) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= active;
    end
  end

  // STATUS.ERROR
  // The clear request from the axi_clk domain is high for one axi_clk cycle, so it is seen at two clk
  // edges. It acts only at the second, which is the edge that takes the write.
  assign error_set = report && report_kind == KIND_REFUSED;

  always_ff @(posedge clk) begin
    error_clear_seen <= error_clear;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flag <= 1'b0;
    end else if (error_set) begin
      error_flag <= 1'b1;
    end else if (error_clear && error_clear_seen) begin
      error_flag <= 1'b0;
    end
  end

  clear_request_length: assert property (
    @(posedge clk) disable iff (reset)
    error_clear && error_clear_seen |=> !error_clear
  );

endmodule
