module vrf_mac_array #(
  parameter int COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   product_enable,
  input  logic                   accumulate_enable,
  input  logic                   operand_first,
  input  logic [31:0]            row_operands,
  input  logic [8*COLUMNS-1:0]   column_operands,
  input  logic [128*COLUMNS-1:0] initial_values,
  output logic [128*COLUMNS-1:0] sums
);

  localparam int ROWS = 4;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      vrf_mac u_mac (
        .clk               (clk),
        .product_enable    (product_enable),
        .row_operand       (row_operands[8*row +: 8]),
        .column_operand    (column_operands[8*column +: 8]),
        .operand_first     (operand_first),
        .accumulate_enable (accumulate_enable),
        .initial_value     (initial_values[32*(COLUMNS*row + column) +: 32]),
        .sum               (sums[32*(COLUMNS*row + column) +: 32])
      );
    end
  end

endmodule
