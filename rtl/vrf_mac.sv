module vrf_mac (
  input  logic              clk,
  input  logic              product_enable,
  input  logic signed [7:0] row_operand,
  input  logic signed [7:0] column_operand,
  input  logic              accumulate_enable,
  input  logic              first,
  input  logic [31:0]       initial_value,
  output logic [31:0]       sum
);

  logic signed [15:0] product;
  logic [31:0] accumulator;
  logic [31:0] addend;
  logic [31:0] extended_product;

  // multiply
  always_ff @(posedge clk) begin
    if (product_enable) begin
      product <= row_operand * column_operand;
    end
  end

  // accumulate
  assign addend = first ? initial_value : accumulator;
  assign extended_product = {{16{product[15]}}, product};

  vrf_prefix_adder u_adder (
    .a   (addend),
    .b   (extended_product),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      accumulator <= sum;
    end
  end

endmodule
