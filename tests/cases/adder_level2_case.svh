// second-level merges of the prefix adder at positions 2 to 18

// B is zero but for row 15 and D zero but for column 15, so each element adds fifteen zero products and then one
// odd product of 6,000 to 14,000. Every zero product comes with the same rows (column operand 0), so an initial
// value whose window at p does not decide the merge there on a zero step stays unchanged and undecided up to step
// 15. If the window then decides it at step 15, no later step can undo the wrong sum.

function automatic bit [7:0] level2_case_row(int i, int k);
  if (k == 15) return 8'(i % 4 == 0 ? 95 : i % 4 == 1 ? 115 : i % 4 == 2 ? 83 : 111);
  return 8'(7 * i + 13 * k + 1);
endfunction

function automatic bit [7:0] level2_case_column(int n, int k, int j);
  bit [7:0] first[8] = '{101, 117, 121, 87, 109, 89, 111, 79};
  bit [7:0] second[8] = '{73, 75, 97, 99, 105, 107, 113, 115};
  if (k != 15) return 8'd0;
  return n == 0 ? first[(j / 4 + 2 * (j % 4)) % 8] : second[(j / 4 + 3 * (j % 4)) % 8];
endfunction

// cell model
// These follow the rows and the carry-save reduction of the multiply-accumulate cell bit for bit, because the
// product's rows, not the product, set the adder's inputs below bit 19.
function automatic bit [26:0] level2_case_rows(bit [7:0] row, bit [7:0] column);
  bit [8:0] multiplier = {column, 1'b0};
  bit [3:0] negative;
  bit [15:0] partial[4];
  bit [15:0] terms[5];
  bit [15:0] sum;
  bit [15:0] carry;
  bit [15:0] third;

  for (int digit = 0; digit < 4; digit++) begin
    bit [2:0] window = multiplier[2*digit +: 3];
    bit [8:0] multiple;
    bit [8:0] selected;
    if (window[1] ^ window[0]) multiple = {row[7], row};
    else if (window == 3'b100 || window == 3'b011) multiple = {row, 1'b0};
    else multiple = 9'd0;
    negative[digit] = window[2];
    selected = multiple ^ {9{window[2]}};
    partial[digit] = 16'({~selected[8], selected[7:0]}) << (2 * digit);
  end

  terms[0] = partial[0];
  for (int digit = 1; digit < 4; digit++) terms[digit] = partial[digit] | (16'(negative[digit-1]) << (2 * digit - 2));
  terms[4] = 16'h2b00 | (16'(negative[3]) << 6);

  sum = terms[0];
  carry = terms[1];
  third = terms[3];
  for (int round = 0; round < 3; round++) begin
    bit [15:0] majority = (sum & carry) | (sum & third) | (carry & third);
    sum = sum ^ carry ^ third;
    carry = {majority[14:0], 1'b0};
    third = round == 0 ? terms[2] : terms[4];
  end
  return {carry[14:3], sum[14:0]};
endfunction

function automatic bit [63:0] level2_case_operands(bit [31:0] addend, bit [26:0] rows);
  bit [31:0] sum_term = {17'h1ffff, rows[14:0]};
  bit [31:0] carry_term = {17'd0, rows[26:15], 3'd0};
  bit [31:0] majority = (addend & sum_term) | (addend & carry_term) | (sum_term & carry_term);
  return {majority[30:0], 1'b0, addend ^ sum_term ^ carry_term};
endfunction

// positions whose second-level merge is decided by its term alone
function automatic bit [30:0] level2_case_decided(bit [63:0] operands);
  bit [30:0] generate_bits = operands[62:32] & operands[30:0];
  bit [30:0] propagate_bits = operands[62:32] ^ operands[30:0];
  bit [30:0] level_generate = generate_bits | (propagate_bits & (generate_bits << 1));
  bit [30:0] level_propagate = propagate_bits & ((propagate_bits << 1) | 31'd1);
  return level_propagate & (level_generate << 2) & ~level_generate;
endfunction

// the cell's adder with the term at position cleared (none for a position under 2)
function automatic bit [31:0] level2_case_add(bit [63:0] operands, int position);
  bit [31:0] a = operands[31:0];
  bit [31:0] b = operands[63:32];
  bit [30:0] group_generate = a[30:0] & b[30:0];
  bit [30:0] group_propagate = a[30:0] ^ b[30:0];
  for (int level = 1; level <= 5; level++) begin
    int distance = 1 << (level - 1);
    bit [30:0] term = group_propagate & (group_generate << distance);
    if (level == 2 && position >= 2) term[position] = 1'b0;
    group_generate |= term;
    group_propagate &= (group_propagate << distance) | 31'((1 << distance) - 1);
  end
  return (a ^ b) ^ {group_generate, 1'b0};
endfunction

function automatic bit [31:0] level2_case_final(bit [31:0] start, bit [26:0] rows[16], int position);
  bit [31:0] sum = start;
  for (int k = 0; k < 16; k++) sum = level2_case_add(level2_case_operands(sum, rows[k]), position);
  return sum;
endfunction

// initial value
// Windows of five bits, p down to p - 4, set the adder's inputs at p down to p - 3, so windows five apart are
// independent. Each element takes the lowest positions that its cell still lacks.
function automatic bit [31:0] level2_case_start(bit [26:0] last_rows, bit [26:0] zero_rows, bit [11:0] fill,
                                               inout bit [18:3] wanted);
  bit [31:0] start = {fill, 20'd0};
  int free_from = 3;
  for (int position = 3; position <= 18; position++) begin
    if (!wanted[position] || position < free_from) continue;
    for (int window = 0; window < 32; window++) begin
      bit [31:0] candidate = start | (32'(window) << position >> 4);
      if (level2_case_decided(level2_case_operands(candidate, last_rows))[position] &&
          !level2_case_decided(level2_case_operands(candidate, zero_rows))[position]) begin
        start = candidate;
        wanted[position] = 1'b0;
        free_from = position + 5;
        break;
      end
    end
  end
  return start;
endfunction

task automatic adder_level2_case();
  int base = REGISTERS == 64 ? 32 : 0;
  vreg_t a;
  vreg_t b[2];
  vreg_t c[2][4];
  bit [18:3] wanted[64];
  bit [18:2] covered[64];
  bit [26:0] zero_rows = level2_case_rows(8'd0, 8'd0);
  bit [18:2] required;
  int decided_at_2 = 0;
  int pairs = 0;

  for (int i = 0; i < tile_size; i++)
    for (int k = 0; k < tile_size; k++) a[8*(16*i + k) +: 8] = level2_case_row(i, k);
  for (int k = 0; k < tile_size; k++)
    for (int j = 0; j < tile_size; j++) begin
      b[0][8*(16*k + j) +: 8] = level2_case_column(0, k, j);
      b[1][8*(16*j + k) +: 8] = level2_case_column(1, k, j);
    end

  // operands and count
  // A stored value shows a cleared term exactly when the cell run with that term cleared ends on another sum,
  // so each element is run once for every position at which some step of it decides the merge.
  foreach (wanted[place]) wanted[place] = '1;
  foreach (covered[place]) covered[place] = '0;
  for (int n = 0; n < 2; n++)
    for (int i = 0; i < tile_size; i++)
      for (int j = 0; j < tile_size; j++) begin
        int place = 16 * (i / 4) + 4 * (i % 4) + j % 4;
        bit [26:0] rows[16];
        bit [31:0] start;
        bit [31:0] sum;
        bit [31:0] expected;
        bit [30:0] decided = '0;

        for (int k = 0; k < tile_size; k++) rows[k] = level2_case_rows(level2_case_row(i, k), level2_case_column(n, k, j));
        start = level2_case_start(rows[15], zero_rows, 12'(256 * n + 16 * i + j), wanted[place]);
        c[n][accumulator_register(i)][8*accumulator_byte(i, j) +: 32] = start;

        sum = start;
        expected = start;
        for (int k = 0; k < tile_size; k++) begin
          bit [63:0] operands = level2_case_operands(sum, rows[k]);
          int row = $signed(level2_case_row(i, k));
          int column = $signed(level2_case_column(n, k, j));
          decided |= level2_case_decided(operands);
          sum = level2_case_add(operands, 0);
          expected += 32'(row * column);
        end
        if (sum !== expected)
          fail($sformatf("adder level 2 case: the bench's cell model gives %h for C(%0d,%0d), the product sum is %h",
                         sum, i, j, expected));
        if (decided[2]) decided_at_2++;

        for (int position = 2; position <= 18; position++)
          if (decided[position] && level2_case_final(start, rows, position) != sum) covered[place][position] = 1'b1;
      end

  // Bit 0 of the carry row is a constant 0, so the first level's generate at 0 is never true and the term at
  // position 2 never decides. Position 2 is counted only if some step decides it after all.
  required = {16'hffff, decided_at_2 > 0};
  foreach (covered[place]) pairs += $countones(covered[place] & required);
  $display("adder level 2 case: %0d of %0d pairs of cell and position covered, positions 3 to 18 in 64 cells; position 2 decided by %0d elements",
           pairs, decided_at_2 > 0 ? 17 * 64 : 16 * 64, decided_at_2);
  foreach (covered[place])
    if ((covered[place] & required) != required)
      fail($sformatf("adder level 2 case: cell (%0d,%0d) of lane %0d misses positions %b (18 down to 2)",
                     (place / 4) % 4, place % 4, place / 16, required & ~covered[place]));

  // run
  for (int m = 0; m < 4; m++) begin
    carry_case_load(base + m, c[0][m]);
    carry_case_load(base + 4 + m, c[1][m]);
  end
  carry_case_load(base + 16, a);
  carry_case_load(base + 17, b[0]);
  carry_case_load(base + 18, b[1]);
  core.tmma(base, base + 16, base + 17);
  core.tmma(base + 4, base + 16, base + 18, 1);
  core.store_range(base, base + 7);
  drain();

  for (int r = base; r < base + 8; r++)
    if (!model.known[r]) fail($sformatf("adder level 2 case: v%0d unknown to the model, so its store went unchecked", r));
endtask
