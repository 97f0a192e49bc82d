`timescale 1ns/1ps

module mac_tb;

  logic clk = 1'b0;
  logic product_enable = 1'b0;
  logic signed [7:0] row_operand = '0;
  logic signed [7:0] column_operand = '0;
  logic operand_first = 1'b0;
  logic accumulate_enable = 1'b0;
  logic [31:0] initial_value = '0;
  logic [31:0] sum;

  vrf_mac dut (
    .clk               (clk),
    .product_enable    (product_enable),
    .row_operand       (row_operand),
    .column_operand    (column_operand),
    .operand_first     (operand_first),
    .accumulate_enable (accumulate_enable),
    .initial_value     (initial_value),
    .sum               (sum)
  );

  always #0.5 clk = ~clk;

  // reference
  // A step loads the product at one edge and accumulates it at the next, from the initial value on a
  // first step and from the held sum otherwise.
  logic [31:0] held = '0;
  int steps = 0;
  int errors = 0;

  task automatic step(input logic signed [7:0] row, input logic signed [7:0] column, input logic first,
                      input logic [31:0] start);
    logic [31:0] expected;
    row_operand = row;
    column_operand = column;
    operand_first = first;
    product_enable = 1'b1;
    @(posedge clk);
    #0.1;
    product_enable = 1'b0;
    initial_value = start;
    accumulate_enable = 1'b1;
    expected = (first ? start : held) + 32'(signed'(row) * signed'(column));
    #0.1;
    if (sum !== expected) begin
      errors++;
      if (errors <= 10)
        $display("mac error: %0d x %0d, first %b, start %h, held %h: sum %h, expected %h",
                 row, column, first, start, held, sum, expected);
    end
    @(posedge clk);
    #0.1;
    accumulate_enable = 1'b0;
    held = expected;
    steps++;
  endtask

  // addends on both sides of every carry boundary into the upper half and the sign
  localparam logic [31:0] EDGES [12] = '{32'h0000_0000, 32'hffff_ffff, 32'h7fff_ffff, 32'h8000_0000,
    32'h0000_7fff, 32'h0000_8000, 32'hffff_8000, 32'hffff_7fff, 32'h3fff_ffff, 32'h4000_0000,
    32'hbfff_c000, 32'h7fff_c000};

  initial begin
    @(posedge clk);
    #0.1;

    // every operand pair, from a zero start
    for (int row = -128; row < 128; row++)
      for (int column = -128; column < 128; column++)
        step(8'(row), 8'(column), 1'b1, 32'd0);

    // the extreme products from starts at the carry boundaries, first and held
    foreach (EDGES[index]) begin
      foreach (EDGES[other]) begin
        step(-8'sd128, -8'sd128, 1'b1, EDGES[index]);
        step(-8'sd128, 8'sd127, 1'b1, EDGES[index]);
        step(8'sd127, 8'sd127, 1'b1, EDGES[index]);
        step(8'sd1, -8'sd1, 1'b1, EDGES[index]);
        step(8'sd0, 8'sd0, 1'b1, EDGES[other]);
        step(8'sd1, 8'sd1, 1'b0, 32'd0);
        step(-8'sd1, 8'sd1, 1'b0, 32'd0);
      end
    end

    // random groups of sixteen steps
    for (int group = 0; group < 4000; group++) begin
      logic [31:0] start;
      start = $urandom();
      if (group % 4 == 0) start = EDGES[$urandom_range(11)] + $urandom_range(15) - 8;
      for (int k = 0; k < 16; k++)
        step(8'($urandom()), 8'($urandom()), k == 0, start);
    end

    if (errors == 0) $display("mac PASS %0d steps, every operand pair and the carry boundaries", steps);
    else $display("mac FAIL %0d of %0d steps wrong", errors, steps);
    $finish;
  end

endmodule
