// accumulators that cross an edge of the band where bits 30:29 are 01

// The product's rows are all ones and all zeros at bits 29 and 30, so bit 30 of the accumulate's carry
// row is bit 29 of the addend and bit 30 of its sum row is the addend's bit 30 inverted. In that band the
// prefix adder's bit 30 generates the carry into bit 31 by itself. A group that stays in the band for all
// sixteen steps hides a lost carry, because each step flips bit 31 back, so every group here has an odd
// number of its addends in the band.

function automatic bit [7:0] carry_case_a(int i, int k);
  return 8'(127 - (i + 3 * k) % 16);
endfunction

// positive products for groups 0 and 1, negative for groups 2 and 3
function automatic bit [7:0] carry_case_b(int k, int j);
  int offset = (5 * k + j) % 16;
  return j < 8 ? 8'(127 - offset) : 8'(offset - 128);
endfunction

function automatic int carry_case_steps(int i, int j);
  return 2 * ((i + j) % 8) + 1;
endfunction

// first addend past the edge: up through 0x40000000 out of the band, up through 0x20000000 into it,
// down through 0x3FFFFFFF into it and down through 0x9FFFFFFF out of it
function automatic bit [31:0] carry_case_past(int group);
  case (group)
    0: return 32'h4000_0000;
    1: return 32'h2000_0000;
    2: return 32'h3FFF_FFFF;
    default: return 32'h9FFF_FFFF;
  endcase
endfunction

// Edges for the second-level generate of the prefix adder, whose merge at position p decides the
// carry out of bit p by itself while the addend's bits p:p-4 are 00001 to 00011. An edge at bit e
// bounds that band for positions e + 2 and e + 4, so the TMMA takes bits 18, 17, 22 and 21 and the
// TMMA.T bits 26, 25, 24 and 20, one edge for each group.
function automatic bit [31:0] level_case_past(int instruction, int group);
  case ({2'(instruction), 2'(group)})
    4'b00_00: return 32'h0004_0000;
    4'b00_01: return 32'h0002_0000;
    4'b00_10: return 32'h003F_FFFF;
    4'b00_11: return 32'h001F_FFFF;
    4'b01_00: return 32'h0400_0000;
    4'b01_01: return 32'h0200_0000;
    4'b01_10: return 32'h00FF_FFFF;
    default: return 32'h000F_FFFF;
  endcase
endfunction

function automatic int carry_case_product(int i, int j, int k);
  int a = $signed(carry_case_a(i, k));
  int b = $signed(carry_case_b(k, j));
  return a * b;
endfunction

function automatic bit [31:0] carry_case_c0(bit [31:0] past, int i, int j);
  bit [31:0] value = past;
  for (int k = 0; k < carry_case_steps(i, j); k++) value -= 32'(carry_case_product(i, j, k));
  return value;
endfunction

function automatic void carry_case_load(int r, vreg_t data);
  request_t value = core.request(OP_LOAD, r, core.range(0, 31), core.range(0, 31));
  value.load_data = data;
  core.push(value);
endfunction

task automatic carry_case_run(vreg_t c[2][4]);
  for (int m = 0; m < 4; m++) begin
    carry_case_load(m, c[0][m]);
    carry_case_load(4 + m, c[1][m]);
  end
  core.tmma(0, 16, 17);
  core.tmma(4, 16, 18, 1);
  core.store_range(0, 7);
  drain();

  for (int r = 0; r < 8; r++)
    if (!model.known[r]) fail($sformatf("carry case: v%0d unknown to the model, so its store went unchecked", r));
endtask

task automatic carry_boundary_case();
  vreg_t a;
  vreg_t b;
  vreg_t b_transposed;
  vreg_t c[2][4];
  bit [30:19] covered[64];

  for (int i = 0; i < tile_size; i++)
    for (int k = 0; k < tile_size; k++) a[8*(16*i + k) +: 8] = carry_case_a(i, k);
  for (int k = 0; k < tile_size; k++)
    for (int j = 0; j < tile_size; j++) begin
      b[8*(16*k + j) +: 8] = carry_case_b(k, j);
      b_transposed[8*(16*j + k) +: 8] = carry_case_b(k, j);
    end

  // bit 30, the same C for both instructions
  // C(i, j) runs in cell (i mod 4, j mod 4) of lane i div 4, group j div 4
  for (int i = 0; i < tile_size; i++)
    for (int j = 0; j < tile_size; j++) begin
      bit [31:0] sum = carry_case_c0(carry_case_past(j / 4), i, j);
      int in_band = 0;
      for (int k = 0; k < tile_size; k++) begin
        if (sum[30:29] == 2'b01) in_band++;
        sum += 32'(carry_case_product(i, j, k));
      end
      if (in_band % 2 == 0)
        fail($sformatf("carry case: C(%0d,%0d) has %0d addends with bits 30:29 at 01, not an odd number",
                       i, j, in_band));
      for (int n = 0; n < 2; n++)
        c[n][accumulator_register(i)][8*accumulator_byte(i, j) +: 32] = carry_case_c0(carry_case_past(j / 4), i, j);
    end

  carry_case_load(16, a);
  carry_case_load(17, b);
  carry_case_load(18, b_transposed);
  carry_case_run(c);

  // Second-level generate, positions 19 to 30. Below 19 the band takes in bit 15 and under, where
  // the product's rows take part, so those positions are left to the tile cases. A position of a cell
  // is covered once one of its groups has an odd number of addends in the band.
  foreach (covered[place]) covered[place] = '0;
  for (int n = 0; n < 2; n++)
    for (int i = 0; i < tile_size; i++)
      for (int j = 0; j < tile_size; j++) begin
        int place = 16 * (i / 4) + 4 * (i % 4) + j % 4;
        bit [31:0] start = carry_case_c0(level_case_past(n, j / 4), i, j);
        for (int position = 19; position <= 30; position++) begin
          bit [31:0] sum = start;
          int in_band = 0;
          for (int k = 0; k < tile_size; k++) begin
            if (sum[position -: 5] inside {5'd1, 5'd2, 5'd3}) in_band++;
            sum += 32'(carry_case_product(i, j, k));
          end
          if (in_band % 2 == 1) covered[place][position] = 1'b1;
        end
        c[n][accumulator_register(i)][8*accumulator_byte(i, j) +: 32] = start;
      end
  foreach (covered[place])
    if (covered[place] != '1)
      fail($sformatf("carry case: no group of cell (%0d,%0d) in lane %0d has an odd count in the bands of positions %b (30 down to 19)",
                     (place / 4) % 4, place % 4, place / 16, ~covered[place]));

  carry_case_run(c);
endtask
