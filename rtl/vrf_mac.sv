module vrf_mac (
  input  logic              clk,
  input  logic              product_enable,
  input  logic signed [7:0] row_operand,
  input  logic signed [7:0] column_operand,
  input  logic              operand_first,
  input  logic              accumulate_enable,
  input  logic [31:0]       initial_value,
  output logic [31:0]       sum
);

  logic [8:0] multiplier;
  logic [3:0] negative;
  logic [3:0][15:0] partial;
  logic [4:0][15:0] terms;
  logic [15:0] first_sum;
  logic [15:0] first_carry;
  logic [15:0] second_sum;
  logic [15:0] second_carry;
  logic [15:0] last_sum;
  logic [15:0] last_carry;
  logic [14:0] product_sum;
  logic [14:3] product_carry;
  logic [1:0] first;
  logic [31:0] accumulator;
  logic [31:0] addend;
  logic [31:0] sum_term;
  logic [31:0] carry_term;
  logic [31:0] compressed_sum;
  logic [31:0] compressed_carry;

  function automatic logic [31:0] compress(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    logic [15:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], 1'b0, a ^ b ^ c};
  endfunction

  // radix-4 booth rows
  assign multiplier = {column_operand, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] window;
    logic one;
    logic two;
    logic [8:0] multiple;
    logic [8:0] selected;

    assign window = multiplier[2*digit +: 3];
    assign one = window[1] ^ window[0];
    assign two = (window == 3'b100) || (window == 3'b011);
    assign multiple = one ? {row_operand[7], row_operand} : two ? {row_operand, 1'b0} : 9'd0;
    assign negative[digit] = window[2];
    assign selected = multiple ^ {9{window[2]}};
    assign partial[digit] = 16'({~selected[8], selected[7:0]}) << (2*digit);
  end

  // Each row's sign bit is inverted, and the constant 16'h2b00 turns those bits back into sign
  // extensions plus 32768. So the terms add up to exactly the product plus 32768, from 16512 to
  // 49152, and bit 15 of both reduced vectors is a constant zero.
  assign terms[0] = partial[0];
  for (genvar digit = 1; digit < 4; digit++) begin : g_term
    assign terms[digit] = partial[digit] | (16'(negative[digit-1]) << (2*digit - 2));
  end
  assign terms[4] = 16'h2b00 | (16'(negative[3]) << 6);

  // carry-save reduction
  // this order leaves bits 2 to 0 of the last carry empty
  assign {first_carry, first_sum} = compress(terms[0], terms[1], terms[3]);
  assign {second_carry, second_sum} = compress(first_sum, first_carry, terms[2]);
  assign {last_carry, last_sum} = compress(second_sum, second_carry, terms[4]);

  // product registers
  // each half of the addend has its own copy of the first-step flag, because one flag for
  // the array put a fanout of 512 multiplexers ahead of the accumulate
  always_ff @(posedge clk) begin
    if (product_enable) begin
      product_sum <= last_sum[14:0];
      product_carry <= last_carry[14:3];
      first <= {2{operand_first}};
    end
  end

  // accumulate
  // the ones from bit 15 up take the 32768 back off the product
  for (genvar half = 0; half < 2; half++) begin : g_addend
    assign addend[16*half +: 16] = first[half] ? initial_value[16*half +: 16] : accumulator[16*half +: 16];
  end
  assign sum_term = {17'h1ffff, product_sum};
  assign carry_term = {17'd0, product_carry, 3'd0};
  assign compressed_sum = addend ^ sum_term ^ carry_term;
  assign compressed_carry = {(addend[30:0] & sum_term[30:0]) | (addend[30:0] & carry_term[30:0]) | (sum_term[30:0] & carry_term[30:0]), 1'b0};

  vrf_prefix_adder u_adder (
    .a   (compressed_sum),
    .b   (compressed_carry),
    .sum (sum)
  );

  always_ff @(posedge clk) begin
    if (accumulate_enable) begin
      accumulator <= sum;
    end
  end

endmodule
