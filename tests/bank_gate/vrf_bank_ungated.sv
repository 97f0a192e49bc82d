module vrf_bank_ungated #(
  parameter int REGISTERS = 32,
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data
);

  if (REGISTERS == 32) begin : g_regfile
    fakeregfile_64x64 u_regfile (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_regfile
    fakeregfile_128x64 u_regfile (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule
