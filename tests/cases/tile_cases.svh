// hand-computed tiles, each as A, the bytes of vb, C before and C after

localparam int TILE_CASES = 6;

function automatic bit tile_case_transposed(int index);
  return index == 1 || index == 5;
endfunction

function automatic bit [7:0] tile_case_a(int index, int i, int k);
  case (index)
    0, 1: return (i == k) ? 8'd1 : 8'd0;
    2: return 8'h80;
    3: return 8'h7F;
    4: return 8'(k - 8);
    default: return (k == 0) ? 8'd1 : 8'd0;
  endcase
endfunction

function automatic bit [7:0] tile_case_b(int index, int n);
  case (index)
    0, 1: return 8'(n);
    2, 3: return 8'h80;
    4: return 8'd1;
    default: return (n % 16 == 0) ? 8'(n / 16 + 1) : 8'd0;
  endcase
endfunction

function automatic bit [31:0] tile_case_c0(int index, int i, int j);
  case (index)
    2: return 32'h7FFF_FFFF;
    4: return 32'(16 * i + j);
    5: return 32'hFFFF_FFFF;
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
    default: return 32'(j);
  endcase
endfunction

// case, i, j, C(i, j)
localparam int TILE_SPOTS = 16;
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
  '{5, 11, 0, 32'h0000_0000}
};
