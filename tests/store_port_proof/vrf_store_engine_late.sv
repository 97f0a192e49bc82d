// Deliberately wrong copy of rtl/vrf_store_engine.sv for the negative test of the store port proof: the
// pointer turns one cycle late at a move on a take that followed a stall, so the port shows the old beat.
module vrf_store_engine_late #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                    clk,
  input  logic                    control_clk,
  input  logic                    reset,
  input  logic                    reset_request,
  input  logic                    start,
  input  logic [NUMBER_BITS-1:0]  vs,
  input  logic [3:0]              lane_read_free,
  input  logic [3:0][127:0]       spine_in,
  input  logic                    lsu_st_ready,
  output logic                    lsu_st_valid,
  output logic [255:0]            lsu_st_data,
  output logic                    read,
  output logic [1:0]              read_lane,
  output logic [3:0]              read_banks,
  output logic [ADDRESS_BITS-1:0] read_addr,
  output logic [1:0]              read_rot,
  output logic                    read_sel,
  output logic                    read_done,
  output logic                    finish
);

  localparam int STAGES = 5;
  localparam int ENTRIES = 3;
  localparam int SLICES = 16;
  localparam int SLICE_BITS = 256 / SLICES;

  // the entries are taken in turn, 0, 1, 2, 0, ...
  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return entry == 2'd2 ? 2'd0 : entry + 2'd1;
  endfunction

  logic [3:0]              read_beat_q;
  logic                    read_half_q;
  logic [1:0]              reserved_q;
  logic [1:0]              fill_entry_q;
  logic [1:0]              drain_entry_q;
  logic [ENTRIES-1:0][1:0] filled_q;
  logic [ENTRIES-1:0][3:0][63:0] entry_q;
  logic [STAGES-1:0]       stage_valid_q;
  logic [STAGES-1:0][1:0]  stage_lane_q;
  logic [STAGES-1:0]       stage_half_q;
  logic [STAGES-1:0][1:0]  stage_entry_q;
  logic [1:0]              last_read_q;
  logic                    reading;
  logic                    room;
  logic                    drain_ready;
  logic                    drain_idle;
  logic                    move;
  logic                    port_take;
  logic [2:0]              moved_q;
  logic [SLICES-1:0][ENTRIES-1:0] shown_q;
  logic [1:0]              move_case;
  logic [1:0][ENTRIES-1:0][1:0] filled_next;
  logic [1:0][1:0]         drain_entry_next;
  logic [1:0][1:0]         reserved_next;
  logic [1:0][SLICES-1:0][ENTRIES-1:0] shown_next;
  logic [1:0]              valid_next;
  logic [1:0][2:0]         moved_next;
  logic [255:0]            entry_bits [ENTRIES];
  logic                    arrive;
  logic [1:0]              arrive_lane;
  logic                    arrive_half;
  logic [1:0]              arrive_entry;

  // read transfers
  assign reading = !read_beat_q[3];
  assign read_lane = read_beat_q[2:1];
  assign room = read_half_q || (reserved_q != 2'd2);
  assign read = reading && lane_read_free[read_lane] && room;
  assign read_addr = {vs, read_half_q};
  assign read_rot = vs[1:0];
  assign read_sel = read_beat_q[0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_banks[bank] = read && ((2'(bank) - vs[1:0]) >> 1) == {1'b0, read_beat_q[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beat_q <= 4'd8;
      read_half_q <= 1'b0;
    end else if (start) begin
      read_beat_q <= 4'd0;
      read_half_q <= 1'b0;
    end else if (read) begin
      read_half_q <= !read_half_q;
      if (read_half_q) begin
        read_beat_q <= read_beat_q + 4'd1;
      end
    end
  end

  // A read word reaches the spine input register four edges after the read command, and
  // is written into the buffer at the fifth.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[STAGES-2:0], read};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane_q <= {stage_lane_q[STAGES-2:0], read_lane};
    stage_half_q <= {stage_half_q[STAGES-2:0], read_half_q};
    stage_entry_q <= {stage_entry_q[STAGES-2:0], fill_entry_q};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_read_q <= 2'b00;
    end else begin
      last_read_q <= {last_read_q[0], read && read_half_q && read_beat_q == 4'd7};
    end
  end

  assign read_done = last_read_q[1];

  // beat buffer of three entries
  assign arrive = stage_valid_q[STAGES-1];
  assign arrive_lane = stage_lane_q[STAGES-1];
  assign arrive_half = stage_half_q[STAGES-1];
  assign arrive_entry = stage_entry_q[STAGES-1];

  // Each entry is loaded only from the lanes' data, under an enable that registered state decides.
  always_ff @(posedge clk) begin
    if (arrive) begin
      entry_q[arrive_entry][{1'b0, arrive_half}] <= spine_in[arrive_lane][63:0];
      entry_q[arrive_entry][{1'b1, arrive_half}] <= spine_in[arrive_lane][127:64];
    end
  end

  assign drain_ready = filled_q[drain_entry_q] == 2'b11;
  assign port_take = lsu_st_valid && lsu_st_ready;
  assign drain_idle = drain_ready && !lsu_st_valid;
  assign move = drain_idle || (drain_ready && lsu_st_ready);

  // next state for a stalled (0) and a ready (1) port
  // Every register that lsu_st_ready reaches takes one of two values computed from registered state alone,
  // and the ready selects between them at the register's input, so that all of its paths are about equally
  // short and the hold delay that they need costs the longest no more than the shortest.
  assign move_case = {drain_ready, drain_idle};

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      filled_next[ready] = filled_q;
      if (move_case[ready]) begin
        filled_next[ready][drain_entry_q] = 2'b00;
      end
      if (arrive) begin
        filled_next[ready][arrive_entry][arrive_half] = 1'b1;
      end
      drain_entry_next[ready] = move_case[ready] ? next_entry(drain_entry_q) : drain_entry_q;
      reserved_next[ready] = reserved_q + {1'b0, read && !read_half_q} - {1'b0, move_case[ready]};
      for (int slice = 0; slice < SLICES; slice++) begin
        shown_next[ready][slice] = move_case[ready] ? {shown_q[slice][1:0], shown_q[slice][2]} : shown_q[slice];
      end
      valid_next[ready] = move_case[ready] || (lsu_st_valid && !ready[0]);
      moved_next[ready] = move_case[ready] ? moved_q + 3'd1 : moved_q;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      filled_q <= '0;
    end else begin
      filled_q <= filled_next[lsu_st_ready];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_entry_q <= 2'd0;
    end else if (read && read_half_q) begin
      fill_entry_q <= next_entry(fill_entry_q);
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      drain_entry_q <= 2'd0;
      reserved_q <= 2'd0;
    end else begin
      drain_entry_q <= drain_entry_next[lsu_st_ready];
      reserved_q <= reserved_next[lsu_st_ready];
    end
  end

  // store port
  // The port shows the entry that holds the beat moved last. Three entries hold the two beats of the
  // buffer and the one at the port, so a beat is never copied: the move only turns the pointer to the
  // drained entry, which is the next in turn. The one-hot pointer is kept in one copy per slice of
  // SLICE_BITS data bits, so that each copy drives its slice's selects directly, and every bit of the
  // port is its entries' registers through one AND-OR gate. lsu_st_ready reaches the copies' D pins and
  // no clock gate. While lsu_st_valid is low the port shows whatever the shown entry holds.
  logic stalled_q;
  logic turn_late_q;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      stalled_q <= 1'b0;
      turn_late_q <= 1'b0;
    end else begin
      stalled_q <= lsu_st_valid && !lsu_st_ready;
      turn_late_q <= move && stalled_q;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (reset) begin
        shown_q[slice] <= 3'b100;
      end else if (turn_late_q) begin
        shown_q[slice] <= {shown_q[slice][1:0], shown_q[slice][2]};
      end else if (!(move && stalled_q)) begin
        shown_q[slice] <= shown_next[lsu_st_ready][slice];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_bits[entry] = entry_q[entry];
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bit_index = slice * SLICE_BITS; bit_index < (slice + 1) * SLICE_BITS; bit_index++) begin
        lsu_st_data[bit_index] = (shown_q[slice][0] && entry_bits[0][bit_index]) ||
                                 (shown_q[slice][1] && entry_bits[1][bit_index]) ||
                                 (shown_q[slice][2] && entry_bits[2][bit_index]);
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset || reset_request) begin
      lsu_st_valid <= 1'b0;
    end else begin
      lsu_st_valid <= valid_next[lsu_st_ready];
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      moved_q <= 3'd0;
    end else begin
      moved_q <= moved_next[lsu_st_ready];
    end
  end

  // The count of moves wraps to zero at the eighth, so a valid port holds the store's last beat exactly when
  // the count is zero.
  assign finish = port_take && moved_q == 3'd0;

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  entry_filled_once: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> arrive |-> !filled_q[arrive_entry][arrive_half] && !(move && arrive_entry == drain_entry_q)
  );

  // A beat never lands in the entry that the port shows, valid or not: the shown beat is at most two
  // older than the arriving one, since the arriving one's reservation waited for the move of the beat two
  // before it.
  shown_entry_kept: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> arrive |-> !shown_q[0][arrive_entry]
  );

  // The pointer's copies agree, and each names one entry.
  shown_copies_equal: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> $onehot(shown_q[0]) && shown_q == {SLICES{shown_q[0]}}
  );

  reserve_bound: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> reserved_q <= 2'd2
  );

endmodule
