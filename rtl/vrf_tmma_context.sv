module vrf_tmma_context (
  input  logic        clk,
  input  logic        reset,
  input  logic        busy,
  input  logic        start,
  input  logic        start_transposed,
  input  logic        start_abuf,
  input  logic [4:0]  va,
  input  logic [4:0]  vb,
  input  logic [2:0]  group,
  output logic        late,
  output logic        a_done,
  output logic        b_done,
  output logic        finish,
  output logic [3:0]  rd_lanes,
  output logic [23:0] rd_addr,
  output logic [1:0]  rd_rot,
  output logic [1:0]  rd_dest,
  output logic        rd_half,
  output logic        rd_buf,
  output logic        rd_sel,
  output logic        wr,
  output logic [23:0] wr_addr,
  output logic [1:0]  wr_rot,
  output logic        wr_sel,
  output logic        strip_we,
  output logic [1:0]  strip_beat,
  output logic        strip_buf,
  output logic [1:0]  strip_source,
  output logic        strip_transposed,
  output logic        mac_en,
  output logic [3:0]  mac_k,
  output logic        mac_first,
  output logic        mac_last,
  output logic        mac_abuf,
  output logic        mac_sbuf,
  output logic        down_link_claim_next
);

  localparam logic [1:0] TO_A_BUFFER = 2'd1;
  localparam logic [1:0] TO_INITIAL_VALUE = 2'd2;
  localparam logic [1:0] TO_UP_LINK = 2'd3;

  // The cycle counter is the schedule offset plus 12, so cycle 0 is the first A read and
  // the command of cycle c enters the lane control registers at the edge that ends it.
  localparam logic [6:0] STRIP_READ_CYCLE = 7'd2;
  localparam logic [6:0] STRIP_WRITE_CYCLE = 7'd7;
  localparam logic [6:0] INITIAL_READ_CYCLE = 7'd8;
  localparam logic [6:0] MAC_CYCLE = 7'd12;
  localparam logic [6:0] WRITE_BACK_CYCLE = 7'd30;
  localparam logic [6:0] A_DONE_CYCLE = 7'd3;
  localparam logic [6:0] B_DONE_CYCLE = 7'd55;
  localparam logic [6:0] LATE_CYCLE = 7'd63;
  localparam logic [6:0] FINISH_CYCLE = 7'd81;

  function automatic logic down_link_claim_at(input logic [6:0] cycle);
    logic [6:0] strip_step;
    logic [6:0] write_back_step;
    strip_step = cycle - STRIP_WRITE_CYCLE;
    write_back_step = cycle - WRITE_BACK_CYCLE;
    down_link_claim_at = (strip_step < 7'd64 && strip_step[3:2] == 2'b00) || (write_back_step < 7'd64 && write_back_step[3:1] == 3'b000);
  endfunction

  logic [6:0] cycle_q;
  logic       transposed_q;
  logic       abuf_q;
  logic [6:0] strip_read_step;
  logic [6:0] strip_write_step;
  logic [6:0] initial_step;
  logic [6:0] mac_step;
  logic [6:0] write_back_step;
  logic       a_read;
  logic       strip_read;
  logic       initial_read;
  logic       write_back;
  logic [1:0] strip_read_group;
  logic [1:0] strip_read_beat;
  logic [1:0] strip_read_lane;
  logic       strip_read_word;
  logic       strip_read_chunk;
  logic [1:0] initial_group;
  logic [1:0] write_back_group;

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
  assign write_back = busy && write_back_step < 7'd64 && write_back_step[3:1] == 3'b000;
  assign strip_we = busy && strip_write_step < 7'd64 && strip_write_step[3:2] == 2'b00;
  assign mac_en = busy && mac_step < 7'd64;

  // strip source
  assign strip_read_group = strip_read_step[5:4];
  assign strip_read_beat = strip_read_step[1:0];
  assign strip_read_lane = transposed_q ? strip_read_group : strip_read_beat;
  assign strip_read_word = transposed_q ? strip_read_beat[1] : strip_read_group[1];
  assign strip_read_chunk = transposed_q ? strip_read_beat[0] : strip_read_group[0];
  assign initial_group = initial_step[5:4];

  // read command
  always_comb begin
    rd_lanes = 4'b0000;
    rd_addr = 24'd0;
    rd_rot = 2'd0;
    rd_dest = 2'd0;
    rd_half = 1'b0;
    rd_buf = 1'b0;
    rd_sel = 1'b0;
    if (a_read) begin
      rd_lanes = 4'b1111;
      rd_addr = {4{va, cycle_q[0]}};
      rd_rot = va[1:0];
      rd_dest = TO_A_BUFFER;
      rd_half = cycle_q[0];
      rd_buf = abuf_q;
    end
    if (strip_read) begin
      rd_lanes = 4'b0001 << strip_read_lane;
      rd_addr = {4{vb, strip_read_word}};
      rd_rot = vb[1:0];
      rd_dest = TO_UP_LINK;
      rd_sel = strip_read_chunk;
    end
    if (initial_read) begin
      rd_lanes = 4'b1111;
      for (int bank = 0; bank < 4; bank++) begin
        rd_addr[6*bank +: 6] = {group, 2'(bank) - initial_group, initial_step[0]};
      end
      rd_rot = initial_group;
      rd_dest = TO_INITIAL_VALUE;
      rd_half = initial_step[0];
    end
  end

  // write-back command
  assign write_back_group = write_back_step[5:4];

  always_comb begin
    wr = write_back;
    wr_addr = 24'd0;
    wr_rot = 2'd0;
    wr_sel = 1'b0;
    if (write_back) begin
      for (int bank = 0; bank < 4; bank++) begin
        wr_addr[6*bank +: 6] = {group, 2'(bank) - write_back_group, write_back_step[0]};
      end
      wr_rot = write_back_group;
      wr_sel = write_back_step[0];
    end
  end

  // strip write command
  assign strip_beat = strip_we ? strip_write_step[1:0] : 2'd0;
  assign strip_buf = strip_we && strip_write_step[4];
  assign strip_source = !strip_we ? 2'd0 : transposed_q ? strip_write_step[5:4] : strip_write_step[1:0];
  assign strip_transposed = strip_we && transposed_q;

  // multiply-accumulate command
  assign mac_k = mac_en ? mac_step[3:0] : 4'd0;
  assign mac_first = mac_en && mac_step[3:0] == 4'd0;
  assign mac_last = mac_en && mac_step[3:0] == 4'd15;
  assign mac_abuf = mac_en && abuf_q;
  assign mac_sbuf = mac_en && mac_step[4];

  // claims of the next cycle, for the load engine
  assign down_link_claim_next = busy && !finish && down_link_claim_at(cycle_q + 7'd1);

  claim_matches_schedule: assert property (
    @(posedge clk) disable iff (reset)
    (busy && !finish) |=> (down_link_claim_at(cycle_q) == (strip_we || wr))
  );

endmodule
