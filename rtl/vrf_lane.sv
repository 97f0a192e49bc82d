module vrf_lane #(
  parameter int COLUMNS = 4,
  parameter int REGISTERS = 32,
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                      clk,
  input  logic                      clk_en,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]                scan_out,
  input  logic [3:0]                ctl_rd_en,
  input  logic [4*ADDRESS_BITS-1:0] ctl_rd_addr,
  input  logic [1:0]                ctl_rd_rot,
  input  logic [1:0]                ctl_rd_dest,
  input  logic                      ctl_rd_half,
  input  logic                      ctl_rd_buf,
  input  logic                      ctl_rd_store,
  input  logic                      ctl_rd_sel,
  input  logic [3:0]                ctl_wr_en,
  input  logic [4*ADDRESS_BITS-1:0] ctl_wr_addr,
  input  logic [1:0]                ctl_wr_rot,
  input  logic                      ctl_wr_load,
  input  logic                      ctl_wr_sel,
  input  logic                      ctl_strip_we,
  input  logic [1:0]                ctl_strip_beat,
  input  logic                      ctl_strip_buf,
  input  logic                      ctl_mac_en,
  input  logic [3:0]                ctl_mac_k,
  input  logic                      ctl_mac_first,
  input  logic                      ctl_mac_last,
  input  logic                      ctl_mac_abuf,
  input  logic                      ctl_mac_sbuf,
  input  logic [127:0]              dn_data,
  output logic [127:0]              up_data
);

  localparam logic [1:0] TO_NONE = 2'd0;
  localparam logic [1:0] TO_A_BUFFER = 2'd1;
  localparam logic [1:0] TO_INITIAL_VALUE = 2'd2;
  localparam logic [1:0] TO_UP_LINK = 2'd3;

  logic gated_clk;
  logic lane_reset_n;

  logic [3:0] read_enable;
  logic [4*ADDRESS_BITS-1:0] read_address;
  logic [1:0] read_rotate;
  logic [1:0] read_destination;
  logic read_half;
  logic read_buffer;
  logic read_store;
  logic read_select;
  logic [3:0] write_enable;
  logic [4*ADDRESS_BITS-1:0] write_address;
  logic [1:0] write_rotate;
  logic write_load;
  logic write_select;
  logic strip_enable;
  logic [1:0] strip_beat;
  logic strip_buffer;
  logic step_enable;
  logic [3:0] step_index;
  logic step_first;
  logic step_last;
  logic step_a_buffer;
  logic step_strip_buffer;
  logic [127:0] down_link;

  logic [1:0] route_rotate;
  logic [1:0] route_destination;
  logic route_half;
  logic route_buffer;
  logic route_store;
  logic route_select;

  logic [3:0][63:0] bank_read_data;
  logic [3:0][63:0] slot_data;
  logic [127:0] up_link_word;
  logic [127:0] up_link;
  logic load_a_buffer;
  logic load_initial_value;
  logic load_up_link;

  logic [1:0][3:0][1:0][7:0][7:0] a_buffer;
  logic [1:0][15:0][COLUMNS*8-1:0] strip;
  logic [3:0][COLUMNS/2-1:0][63:0] initial_value;
  logic [3:0][COLUMNS/2-1:0][63:0] writeback;

  logic [3:0][7:0] row_operands;
  logic [COLUMNS-1:0][7:0] column_operands;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic product_valid;
  logic product_last;
  logic [128*COLUMNS-1:0] sums;

  // clock gate and reset
  vrf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    lane_reset_n <= rst_n;
  end

  // scan is stitched after synthesis
  assign scan_out = '0;

  // command registers
  always_ff @(posedge gated_clk) begin
    if (!lane_reset_n) begin
      read_enable <= '0;
      read_destination <= TO_NONE;
      write_enable <= '0;
      strip_enable <= 1'b0;
      step_enable <= 1'b0;
    end else begin
      read_enable <= ctl_rd_en;
      read_destination <= ctl_rd_dest;
      write_enable <= ctl_wr_en;
      strip_enable <= ctl_strip_we;
      step_enable <= ctl_mac_en;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= ctl_rd_addr;
    read_rotate <= ctl_rd_rot;
    read_half <= ctl_rd_half;
    read_buffer <= ctl_rd_buf;
    read_store <= ctl_rd_store;
    read_select <= ctl_rd_sel;
    write_address <= ctl_wr_addr;
    write_rotate <= ctl_wr_rot;
    write_load <= ctl_wr_load;
    write_select <= ctl_wr_sel;
    strip_beat <= ctl_strip_beat;
    strip_buffer <= ctl_strip_buf;
    step_index <= ctl_mac_k;
    step_first <= ctl_mac_first;
    step_last <= ctl_mac_last;
    step_a_buffer <= ctl_mac_abuf;
    step_strip_buffer <= ctl_mac_sbuf;
  end

  // the down-link loads every cycle, because an enable decoded from the ctl inputs would
  // put a gate and a fanout of 128 on a port path that has less than half the cycle
  always_ff @(posedge gated_clk) begin
    down_link <= dn_data;
  end

  // banks and write data
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] write_slot;
    logic [63:0] load_word;
    logic [63:0] writeback_word;
    logic [63:0] write_data;

    assign write_slot = 2'(bank) - write_rotate;
    assign load_word = write_slot[0] ? down_link[127:64] : down_link[63:0];
    assign writeback_word = writeback[write_slot][write_select];
    assign write_data = write_load ? load_word : writeback_word;

    vrf_bank #(
      .REGISTERS (REGISTERS)
    ) u_bank (
      .clk           (gated_clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[ADDRESS_BITS*bank +: ADDRESS_BITS]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[ADDRESS_BITS*bank +: ADDRESS_BITS]),
      .write_data    (write_data)
    );
  end

  // read routing
  always_ff @(posedge gated_clk) begin
    route_rotate <= read_rotate;
    route_half <= read_half;
    route_buffer <= read_buffer;
    route_store <= read_store;
    route_select <= read_select;
  end

  // a lane without a bank read loads no destination, so the spine can send the same
  // read fields to every lane and the read enables to the reading lane alone
  always_ff @(posedge gated_clk) begin
    if (!lane_reset_n) begin
      route_destination <= TO_NONE;
    end else if (read_enable == 4'b0000) begin
      route_destination <= TO_NONE;
    end else begin
      route_destination <= read_destination;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_data[slot] = bank_read_data[2'(slot) + route_rotate];
    end
  end

  always_comb begin
    if (route_store) begin
      up_link_word = {slot_data[{route_select, 1'b1}], slot_data[{route_select, 1'b0}]};
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        up_link_word[32*slot +: 32] = route_select ? slot_data[slot][63:32] : slot_data[slot][31:0];
      end
    end
  end

  assign load_a_buffer = route_destination == TO_A_BUFFER;
  assign load_initial_value = route_destination == TO_INITIAL_VALUE;
  assign load_up_link = route_destination == TO_UP_LINK;

  // destination registers
  always_ff @(posedge gated_clk) begin
    if (load_a_buffer) begin
      for (int row = 0; row < 4; row++) begin
        a_buffer[route_buffer][row][route_half] <= slot_data[row];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_initial_value) begin
      for (int row = 0; row < 4; row++) begin
        initial_value[row][route_half] <= slot_data[row];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_up_link) begin
      up_link <= up_link_word;
    end
  end

  assign up_data = up_link;

  // strip register
  always_ff @(posedge gated_clk) begin
    if (strip_enable) begin
      for (int row = 0; row < 4; row++) begin
        strip[strip_buffer][{strip_beat, 2'(row)}] <= down_link[32*row +: 32];
      end
    end
  end

  // operand registers
  always_ff @(posedge gated_clk) begin
    if (step_enable) begin
      for (int row = 0; row < 4; row++) begin
        row_operands[row] <= a_buffer[step_a_buffer][row][step_index[3]][step_index[2:0]];
      end
      column_operands <= strip[step_strip_buffer][step_index];
    end
  end

  // step flags
  always_ff @(posedge gated_clk) begin
    if (!lane_reset_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= step_enable;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_first <= step_first;
    operand_last <= step_last;
    product_last <= operand_last;
  end

  // multiply-accumulate array
  vrf_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk               (gated_clk),
    .product_enable    (operand_valid),
    .accumulate_enable (product_valid),
    .operand_first     (operand_first),
    .row_operands      (row_operands),
    .column_operands   (column_operands),
    .initial_values    (initial_value),
    .sums              (sums)
  );

  always_ff @(posedge gated_clk) begin
    if (product_valid && product_last) begin
      writeback <= sums;
    end
  end

  // assertions
  logic [3:0] up_link_banks;
  logic [3:0] needed_banks;
  logic [3:0] load_banks;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      up_link_banks[2'(slot) + route_rotate] = !route_store || (slot[1] == route_select);
      load_banks[2'(slot) + write_rotate] = slot[1] == write_select;
    end
  end

  always_comb begin
    case (route_destination)
      TO_A_BUFFER: needed_banks = 4'b1111;
      TO_INITIAL_VALUE: needed_banks = 4'b1111;
      TO_UP_LINK: needed_banks = up_link_banks;
      default: needed_banks = 4'b0000;
    endcase
  end

  // lane share of the 7-cycle operand path: a destination register loads one edge after
  // the bank read of its words (up-link at edge 1), and a strip beat lands two edges after
  // its command (strip register at edge 5)
  read_to_destination: assert property (
    @(posedge gated_clk) disable iff (lane_reset_n !== 1'b1)
    ($past(read_enable) & needed_banks) == needed_banks
  );

  read_to_up_link: assert property (
    @(posedge gated_clk) disable iff (lane_reset_n !== 1'b1)
    (read_enable != 4'b0000) && (read_destination == TO_UP_LINK) |=> load_up_link
  );

  single_destination: assert property (
    @(posedge gated_clk) disable iff (lane_reset_n !== 1'b1)
    $onehot0({load_a_buffer, load_initial_value, load_up_link})
  );

  // the word is compared with === because a TMMA may read a register never loaded since
  // power-up, and its unknown bits must land as they were sent instead of failing the check
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_strip_check
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      strip_landing: assert property (
        @(posedge gated_clk) disable iff (lane_reset_n !== 1'b1)
        $past(lane_reset_n && ctl_strip_we && (ctl_strip_buf == buffer) && (ctl_strip_beat == beat), 2)
        |-> ({strip[buffer][4*beat+3], strip[buffer][4*beat+2], strip[buffer][4*beat+1], strip[buffer][4*beat]} === $past(dn_data, 2))
      );
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    read_write_apart: assert property (
      @(posedge gated_clk) disable iff (lane_reset_n !== 1'b1)
      !(read_enable[bank] && write_enable[bank]
        && (read_address[ADDRESS_BITS*bank +: ADDRESS_BITS] == write_address[ADDRESS_BITS*bank +: ADDRESS_BITS]))
    );
  end

  load_slot_pair: assert property (
    @(posedge gated_clk) disable iff (lane_reset_n !== 1'b1)
    write_load |-> (write_enable & ~load_banks) == 4'b0000
  );

  step_first_or_last: assert property (
    @(posedge gated_clk) disable iff (lane_reset_n !== 1'b1)
    step_enable |-> !(step_first && step_last)
  );

endmodule
