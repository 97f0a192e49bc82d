module vrf_tmma_context #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int GROUP_BITS = NUMBER_BITS - 2,
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      busy,
  input  logic                      start,
  input  logic                      start_transposed,
  input  logic                      start_abuf,
  input  logic [NUMBER_BITS-1:0]    va,
  input  logic [NUMBER_BITS-1:0]    vb,
  input  logic [GROUP_BITS-1:0]     group,
  output logic                      late,
  output logic                      a_done,
  output logic                      b_done,
  output logic                      finish,
  output logic [3:0]                rd_lanes,
  output logic [4*ADDRESS_BITS-1:0] rd_addr,
  output logic [1:0]                rd_rot,
  output logic [1:0]                rd_dest,
  output logic                      rd_half,
  output logic                      rd_buf,
  output logic                      rd_sel,
  output logic                      wr,
  output logic [4*ADDRESS_BITS-1:0] wr_addr,
  output logic [1:0]                wr_rot,
  output logic                      wr_sel,
  output logic                      strip_we,
  output logic [1:0]                strip_beat,
  output logic                      strip_buf,
  output logic [1:0]                strip_source,
  output logic                      strip_transposed,
  output logic                      mac_en,
  output logic [3:0]                mac_k,
  output logic                      mac_first,
  output logic                      mac_last,
  output logic                      mac_abuf,
  output logic                      mac_sbuf,
  output logic                      down_link_claim_next
);

  localparam logic [1:0] TO_A_BUFFER = 2'd1;
  localparam logic [1:0] TO_INITIAL_VALUE = 2'd2;
  localparam logic [1:0] TO_UP_LINK = 2'd3;

  // The cycle counter is the schedule offset plus 12, so cycle 0 is the first A read. The
  // command of cycle c is decoded while the counter holds c and is registered here, so it
  // enters the lane control registers one edge later. The clearing and finish counts are
  // one higher than the offsets for that reason.
  localparam logic [6:0] STRIP_READ_CYCLE = 7'd2;
  localparam logic [6:0] STRIP_WRITE_CYCLE = 7'd7;
  localparam logic [6:0] INITIAL_READ_CYCLE = 7'd8;
  localparam logic [6:0] MAC_CYCLE = 7'd12;
  localparam logic [6:0] WRITE_BACK_CYCLE = 7'd30;
  localparam logic [6:0] A_DONE_CYCLE = 7'd4;
  localparam logic [6:0] B_DONE_CYCLE = 7'd56;
  localparam logic [6:0] LATE_CYCLE = 7'd63;
  localparam logic [6:0] FINISH_CYCLE = 7'd82;

  logic [6:0]                cycle_q;
  logic                      transposed_q;
  logic                      abuf_q;
  logic [6:0]                strip_read_step;
  logic [6:0]                strip_write_step;
  logic [6:0]                initial_step;
  logic [6:0]                mac_step;
  logic [6:0]                write_back_step;
  logic                      a_read;
  logic                      strip_read;
  logic                      initial_read;
  logic [1:0]                strip_read_group;
  logic [1:0]                strip_read_beat;
  logic [1:0]                strip_read_lane;
  logic                      strip_read_word;
  logic                      strip_read_chunk;
  logic [1:0]                initial_group;
  logic [1:0]                write_back_group;
  logic [3:0]                rd_lanes_d;
  logic [4*ADDRESS_BITS-1:0] rd_addr_d;
  logic [1:0]                rd_rot_d;
  logic [1:0]                rd_dest_d;
  logic                      rd_half_d;
  logic                      rd_buf_d;
  logic                      rd_sel_d;
  logic                      wr_d;
  logic [4*ADDRESS_BITS-1:0] wr_addr_d;
  logic [1:0]                wr_rot_d;
  logic                      wr_sel_d;
  logic                      strip_we_d;
  logic                      mac_en_d;

  // counter
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_q <= 7'd0;
    end else if (start) begin
      cycle_q <= 7'd0;
    end else if (busy) begin
      cycle_q <= cycle_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      transposed_q <= start_transposed;
      abuf_q <= start_abuf;
    end
  end

  assign late = busy && cycle_q >= LATE_CYCLE;
  assign a_done = busy && cycle_q == A_DONE_CYCLE;
  assign b_done = busy && cycle_q == B_DONE_CYCLE;
  assign finish = busy && cycle_q == FINISH_CYCLE;

  // phases, each step being 16g plus the beat, half or step number
  assign strip_read_step = cycle_q - STRIP_READ_CYCLE;
  assign strip_write_step = cycle_q - STRIP_WRITE_CYCLE;
  assign initial_step = cycle_q - INITIAL_READ_CYCLE;
  assign mac_step = cycle_q - MAC_CYCLE;
  assign write_back_step = cycle_q - WRITE_BACK_CYCLE;

  assign a_read = busy && cycle_q[6:1] == 6'd0;
  assign strip_read = busy && strip_read_step < 7'd64 && strip_read_step[3:2] == 2'b00;
  assign initial_read = busy && initial_step < 7'd64 && initial_step[3:1] == 3'b000;
  assign wr_d = busy && write_back_step < 7'd64 && write_back_step[3:1] == 3'b000;
  assign strip_we_d = busy && strip_write_step < 7'd64 && strip_write_step[3:2] == 2'b00;
  assign mac_en_d = busy && mac_step < 7'd64;

  // strip source
  assign strip_read_group = strip_read_step[5:4];
  assign strip_read_beat = strip_read_step[1:0];
  assign strip_read_lane = transposed_q ? strip_read_group : strip_read_beat;
  assign strip_read_word = transposed_q ? strip_read_beat[1] : strip_read_group[1];
  assign strip_read_chunk = transposed_q ? strip_read_beat[0] : strip_read_group[0];
  assign initial_group = initial_step[5:4];

  // read command
  always_comb begin
    rd_lanes_d = 4'b0000;
    rd_addr_d = '0;
    rd_rot_d = 2'd0;
    rd_dest_d = 2'd0;
    rd_half_d = 1'b0;
    rd_buf_d = 1'b0;
    rd_sel_d = 1'b0;
    if (a_read) begin
      rd_lanes_d = 4'b1111;
      rd_addr_d = {4{va, cycle_q[0]}};
      rd_rot_d = va[1:0];
      rd_dest_d = TO_A_BUFFER;
      rd_half_d = cycle_q[0];
      rd_buf_d = abuf_q;
    end
    if (strip_read) begin
      rd_lanes_d = 4'b0001 << strip_read_lane;
      rd_addr_d = {4{vb, strip_read_word}};
      rd_rot_d = vb[1:0];
      rd_dest_d = TO_UP_LINK;
      rd_sel_d = strip_read_chunk;
    end
    if (initial_read) begin
      rd_lanes_d = 4'b1111;
      for (int bank = 0; bank < 4; bank++) begin
        rd_addr_d[ADDRESS_BITS*bank +: ADDRESS_BITS] = {group, 2'(bank) - initial_group, initial_step[0]};
      end
      rd_rot_d = initial_group;
      rd_dest_d = TO_INITIAL_VALUE;
      rd_half_d = initial_step[0];
    end
  end

  // write-back command
  assign write_back_group = write_back_step[5:4];

  always_comb begin
    wr_addr_d = '0;
    wr_rot_d = 2'd0;
    wr_sel_d = 1'b0;
    if (wr_d) begin
      for (int bank = 0; bank < 4; bank++) begin
        wr_addr_d[ADDRESS_BITS*bank +: ADDRESS_BITS] = {group, 2'(bank) - write_back_group, write_back_step[0]};
      end
      wr_rot_d = write_back_group;
      wr_sel_d = write_back_step[0];
    end
  end

  // command registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_lanes <= 4'b0000;
      rd_dest <= 2'd0;
      wr <= 1'b0;
      strip_we <= 1'b0;
      mac_en <= 1'b0;
    end else begin
      rd_lanes <= rd_lanes_d;
      rd_dest <= rd_dest_d;
      wr <= wr_d;
      strip_we <= strip_we_d;
      mac_en <= mac_en_d;
    end
  end

  // Fields are zero outside their command, because the two contexts are ORed.
  always_ff @(posedge clk) begin
    rd_addr <= rd_addr_d;
    rd_rot <= rd_rot_d;
    rd_half <= rd_half_d;
    rd_buf <= rd_buf_d;
    rd_sel <= rd_sel_d;
    wr_addr <= wr_addr_d;
    wr_rot <= wr_rot_d;
    wr_sel <= wr_sel_d;
    strip_beat <= strip_we_d ? strip_write_step[1:0] : 2'd0;
    strip_buf <= strip_we_d && strip_write_step[4];
    strip_source <= !strip_we_d ? 2'd0 : transposed_q ? strip_write_step[5:4] : strip_write_step[1:0];
    strip_transposed <= strip_we_d && transposed_q;
    mac_k <= mac_en_d ? mac_step[3:0] : 4'd0;
    mac_first <= mac_en_d && mac_step[3:0] == 4'd0;
    mac_last <= mac_en_d && mac_step[3:0] == 4'd15;
    mac_abuf <= mac_en_d && abuf_q;
    mac_sbuf <= mac_en_d && mac_step[4];
  end

  // claims of the next cycle, for the load engine
  assign down_link_claim_next = strip_we_d || wr_d;

endmodule
