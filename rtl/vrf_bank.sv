module vrf_bank #(
  parameter int REGISTERS = 32,
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data
);

  logic read_clk;
  logic write_clk;

  // port clocks
  // Each port is clocked only in the cycles that its own enable selects. The enables still reach the
  // register file, so its function does not rest on the gates.
  vrf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  vrf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // register file, 64 or 128 words
  // Both branches carry one name, so the register file has the same path in both blocks.
  if (REGISTERS == 32) begin : g_regfile
    fakeregfile_64x64 u_regfile (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_regfile
    fakeregfile_128x64 u_regfile (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
