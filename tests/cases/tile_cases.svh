// hand-computed tiles, each as A, the bytes of vb, C before and C after

localparam int TILE_CASES = 12;

function automatic bit tile_case_transposed(int index);
  return index == 1 || index == 5 || index == 7 || index == 10 || index == 11;
endfunction

function automatic bit [7:0] tile_case_a(int index, int i, int k);
  case (index)
    0, 1: return (i == k) ? 8'd1 : 8'd0;
    2: return 8'h80;
    3: return 8'h7F;
    4: return 8'(k - 8);
    5: return (k == 0) ? 8'd1 : 8'd0;
    6, 7: return 8'd1;
    8: return (k == 15) ? 8'hFE : (k % 2 == 0) ? 8'h01 : 8'hFF;
    9: return 8'h80;
    10: return 8'h7F;
    default: return 8'h81;
  endcase
endfunction

function automatic bit [7:0] tile_case_b(int index, int n);
  case (index)
    0, 1: return 8'(n);
    2, 3: return 8'h80;
    4: return 8'd1;
    5: return (n % 16 == 0) ? 8'(n / 16 + 1) : 8'd0;
    6, 8: return 8'd1;
    // transposed, so B(k, j) is this byte for n mod 16 = k
    7: return (n % 16 == 15) ? 8'd2 : (n % 2 == 0) ? 8'hFF : 8'h01;
    9, 10: return 8'h80;
    default: return (n % 16 < 8) ? 8'h81 : 8'h7F;
  endcase
endfunction

function automatic bit [31:0] tile_case_c0(int index, int i, int j);
  case (index)
    2: return 32'h7FFF_FFFF;
    4: return 32'(16 * i + j);
    5, 6, 8: return 32'hFFFF_FFFF;
    9: return 32'h7FFC_0000 + 32'h1000 * j;
    10: return 32'h0003_F800 + 32'(16 * i + j);
    11: return 32'hFFFF_0000 + 32'(j);
    default: return 32'd0;
  endcase
endfunction

function automatic bit [31:0] tile_case_c(int index, int i, int j);
  case (index)
    // identity times B gives B, sign-extended, and transposed for TMMA.T
    0: return 32'($signed(tile_case_b(0, 16 * i + j)));
    1: return 32'($signed(tile_case_b(1, 16 * j + i)));
    // 16 x 16384 wraps past 0x7FFFFFFF
    2: return 32'h8003_FFFF;
    // 16 x 127 x -128
    3: return 32'hFFFC_0800;
    // the sum of k - 8 over k is -8
    4: return 32'(16 * i + j - 8);
    // only B(0, j) = j + 1 is used, onto -1
    5: return 32'(j);
    // -1 plus sixteen products of +1, so step 0 carries through every bit
    6: return 32'h0000_000F;
    // partial sums -1, 0, -1 and so on, every bit flipping at each step, and +2 last
    7: return 32'h0000_0001;
    // from -1 the same flipping, ending on -2
    8: return 32'hFFFF_FFFE;
    // 16 x 16384 carries past 0x7FFFFFFF
    9: return 32'h8000_0000 + 32'h1000 * j;
    // 16 x -16256 takes away 0x3F800, crossing 0x30000, 0x20000 and 0x10000
    10: return 32'(16 * i + j);
    // eight products of +16129 cross zero upwards, eight of -16129 come back
    default: return 32'hFFFF_0000 + 32'(j);
  endcase
endfunction

// case, i, j, C(i, j)
localparam int TILE_SPOTS = 26;
localparam int TILE_SPOT[TILE_SPOTS][4] = '{
  '{0, 0, 0, 32'h0000_0000},
  '{0, 3, 5, 32'h0000_0035},
  '{0, 7, 15, 32'h0000_007F},
  '{0, 8, 0, 32'hFFFF_FF80},
  '{0, 15, 15, 32'hFFFF_FFFF},
  '{1, 0, 1, 32'h0000_0010},
  '{1, 1, 0, 32'h0000_0001},
  '{1, 0, 8, 32'hFFFF_FF80},
  '{1, 15, 7, 32'h0000_007F},
  '{2, 9, 4, 32'h8003_FFFF},
  '{3, 14, 2, 32'hFFFC_0800},
  '{4, 0, 0, 32'hFFFF_FFF8},
  '{4, 0, 8, 32'h0000_0000},
  '{4, 15, 15, 32'h0000_00F7},
  '{5, 4, 9, 32'h0000_0009},
  '{5, 11, 0, 32'h0000_0000},
  '{6, 0, 0, 32'h0000_000F},
  '{6, 13, 6, 32'h0000_000F},
  '{7, 2, 11, 32'h0000_0001},
  '{8, 5, 3, 32'hFFFF_FFFE},
  '{8, 15, 12, 32'hFFFF_FFFE},
  '{9, 0, 0, 32'h8000_0000},
  '{9, 10, 15, 32'h8000_F000},
  '{10, 7, 14, 32'h0000_007E},
  '{11, 3, 0, 32'hFFFF_0000},
  '{11, 12, 9, 32'hFFFF_0009}
};
