module store_port_harness #(
  parameter int REGISTERS = 32,
  parameter bit LATE = 0,
  parameter bit LEMMA = 1,
  parameter bit REACH = 0,
  parameter bit SINGLE = 0,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input logic                   step,
  input logic                   reset,
  input logic                   reset_request,
  input logic                   clock_enable,
  input logic                   start,
  input logic [NUMBER_BITS-1:0] vs,
  input logic [3:0]             lane_read_free,
  input logic [3:0][127:0]      spine_in,
  input logic                   lsu_st_ready
);

  // clocks
  // The solver's step is half a free_clk cycle, and free_clk rises in every odd step. The engines' clock
  // comes out of the spine's store gate, modelled with its latch.
  logic free_clk = 1'b0;
  logic store_clk;

  always_ff @(posedge step) begin
    free_clk <= !free_clk;
  end

  vrf_clock_gate u_store_gate (
    .clk         (free_clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (store_clk)
  );

  // the new engine's control registers have a gate of their own on the same enable, as in the spine
  logic store_control_clk;

  vrf_clock_gate u_store_control_gate (
    .clk         (free_clk),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (store_control_clk)
  );

  // new engine, or its late copy
  logic                    new_lsu_st_valid, old_lsu_st_valid;
  logic [255:0]            new_lsu_st_data, old_lsu_st_data;
  logic                    new_read, old_read;
  logic [1:0]              new_read_lane, old_read_lane;
  logic [3:0]              new_read_banks, old_read_banks;
  logic [ADDRESS_BITS-1:0] new_read_addr, old_read_addr;
  logic [1:0]              new_read_rot, old_read_rot;
  logic                    new_read_sel, old_read_sel;
  logic                    new_read_done, old_read_done;
  logic                    new_finish, old_finish;

  if (LATE) begin : g_new
    vrf_store_engine_late #(
      .REGISTERS (REGISTERS)
    ) engine (
      .clk            (store_clk),
      .control_clk    (store_control_clk),
      .reset          (reset),
      .reset_request  (reset_request),
      .start          (start),
      .vs             (vs),
      .lane_read_free (lane_read_free),
      .spine_in       (spine_in),
      .lsu_st_ready   (lsu_st_ready),
      .lsu_st_valid   (new_lsu_st_valid),
      .lsu_st_data    (new_lsu_st_data),
      .read           (new_read),
      .read_lane      (new_read_lane),
      .read_banks     (new_read_banks),
      .read_addr      (new_read_addr),
      .read_rot       (new_read_rot),
      .read_sel       (new_read_sel),
      .read_done      (new_read_done),
      .finish         (new_finish)
    );
  end else begin : g_new
    vrf_store_engine #(
      .REGISTERS (REGISTERS)
    ) engine (
      .clk            (store_clk),
      .control_clk    (store_control_clk),
      .reset          (reset),
      .reset_request  (reset_request),
      .start          (start),
      .vs             (vs),
      .lane_read_free (lane_read_free),
      .spine_in       (spine_in),
      .lsu_st_ready   (lsu_st_ready),
      .lsu_st_valid   (new_lsu_st_valid),
      .lsu_st_data    (new_lsu_st_data),
      .read           (new_read),
      .read_lane      (new_read_lane),
      .read_banks     (new_read_banks),
      .read_addr      (new_read_addr),
      .read_rot       (new_read_rot),
      .read_sel       (new_read_sel),
      .read_done      (new_read_done),
      .finish         (new_finish)
    );
  end

  // release 1.7's engine, wired as the 1.7 spine wires it
  vrf_store_engine_1_7 #(
    .REGISTERS (REGISTERS)
  ) old (
    .clk            (store_clk),
    .free_clk       (free_clk),
    .clock_enable   (clock_enable),
    .scan_en        (1'b0),
    .reset          (reset),
    .reset_request  (reset_request),
    .start          (start),
    .vs             (vs),
    .lane_read_free (lane_read_free),
    .spine_in       (spine_in),
    .lsu_st_ready   (lsu_st_ready),
    .lsu_st_valid   (old_lsu_st_valid),
    .lsu_st_data    (old_lsu_st_data),
    .read           (old_read),
    .read_lane      (old_read_lane),
    .read_banks     (old_read_banks),
    .read_addr      (old_read_addr),
    .read_rot       (old_read_rot),
    .read_sel       (old_read_sel),
    .read_done      (old_read_done),
    .finish         (old_finish)
  );

  // store busy, as the scoreboard keeps it
  logic busy;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (old_finish) begin
      busy <= 1'b0;
    end
  end

  // previous step
  logic         started = 1'b0;
  logic         reset_before;
  logic         reset_request_before;
  logic         clock_enable_before;
  logic         start_before;
  logic [NUMBER_BITS-1:0] vs_before;
  logic [3:0]   lane_read_free_before;
  logic [511:0] spine_in_before;
  logic         lsu_st_ready_before;

  always_ff @(posedge step) begin
    started <= 1'b1;
    reset_before <= reset;
    reset_request_before <= reset_request;
    clock_enable_before <= clock_enable;
    start_before <= start;
    vs_before <= vs;
    lane_read_free_before <= lane_read_free;
    spine_in_before <= spine_in;
    lsu_st_ready_before <= lsu_st_ready;
  end

  // input rules
  always_comb begin
    // The first edge of free_clk samples the inputs of step 0, so the run starts in reset.
    if (!started) begin
      assume (reset);
    end

    // inputs change only in the step in which free_clk rises
    if (started && !free_clk) begin
      assume (reset == reset_before);
      assume (reset_request == reset_request_before);
      assume (clock_enable == clock_enable_before);
      assume (start == start_before);
      assume (vs == vs_before);
      assume (lane_read_free == lane_read_free_before);
      assume (spine_in == spine_in_before);
      assume (lsu_st_ready == lsu_st_ready_before);
    end

    // the spine issues a store only while none is busy
    assume (!(start && busy));

    // the spine's load_store_enable holds reset, store_busy and the store at the queue head among its terms
    if (reset || busy || start) begin
      assume (clock_enable);
    end
  end

  // one store at full rate
  // The spine issues the store in the first cycle after the reset, and store_vs holds from the edge that
  // takes it. Every cycle after that has the engines' clock running, the port ready and every lane free.
  logic issued = 1'b0;
  logic issued_before = 1'b0;

  always_ff @(posedge free_clk) begin
    if (start) begin
      issued <= 1'b1;
    end
  end

  always_ff @(posedge step) begin
    issued_before <= issued;
  end

  always_comb begin
    if (SINGLE) begin
      if (started) begin
        assume (!reset);
      end
      if (!reset) begin
        assume (!reset_request);
      end
      assume (start == (!reset && !issued));
      if (issued_before) begin
        assume (vs == vs_before);
      end
      assume (clock_enable);
      assume (lsu_st_ready);
      assume (lane_read_free == 4'b1111);
    end
  end

  // ports
  always_comb begin
    if (started && !REACH) begin
      store_valid_equal: assert (new_lsu_st_valid == old_lsu_st_valid);
      store_data_equal: assert (!old_lsu_st_valid || new_lsu_st_data == old_lsu_st_data);
      read_equal: assert (new_read == old_read && new_read_lane == old_read_lane && new_read_banks == old_read_banks);
      read_address_equal: assert (new_read_addr == old_read_addr && new_read_rot == old_read_rot &&
        new_read_sel == old_read_sel);
      read_done_equal: assert (new_read_done == old_read_done);
      finish_equal: assert (new_finish == old_finish);
    end
  end

  // lemma
  // A beat is counted from the drain entry: offset 0 is the beat that moves next. The old engine keeps the
  // beat at offset k in entry drain ^ k of two, the new one in entry drain + k of three, and the entry at
  // offset 2 of the new engine is the one at its port.
  function automatic logic [1:0] wrap(input logic [2:0] value);
    return value >= 3'd3 ? 2'(value - 3'd3) : value[1:0];
  endfunction

  logic [1:0] pending;
  logic [1:0] new_drain;
  logic       old_drain;
  logic [1:0] shown_entry;
  logic [3:0] moved_count;

  assign pending = g_new.engine.reserved_q - {1'b0, g_new.engine.read_half_q};
  assign new_drain = g_new.engine.drain_entry_q;
  assign old_drain = old.drain_entry_q;
  assign shown_entry = wrap({1'b0, new_drain} + 3'd2);
  assign moved_count = old.read_beat_q + {3'd0, old.read_half_q} - {2'd0, old.reserved_q};

  always_comb begin
    if (started && LEMMA && !REACH) begin
      control_equal: assert (
        g_new.engine.read_beat_q == old.read_beat_q && g_new.engine.read_half_q == old.read_half_q &&
        g_new.engine.reserved_q == old.reserved_q && g_new.engine.stage_valid_q == old.stage_valid_q &&
        g_new.engine.last_read_q == old.last_read_q && g_new.engine.lsu_st_valid == old.lsu_st_valid &&
        g_new.engine.moved_q == old.moved_q && (!old.lsu_st_valid || (g_new.engine.moved_q == 3'd0) == old.port_last_q));

      fill_position: assert (
        g_new.engine.reserved_q >= {1'b0, g_new.engine.read_half_q} && pending <= 2'd2 && new_drain <= 2'd2 &&
        g_new.engine.fill_entry_q == wrap({1'b0, new_drain} + {1'b0, pending}) &&
        old.fill_entry_q == (old_drain ^ pending[0]));

      shown_position: assert (g_new.engine.shown_q == {16{3'b001 << shown_entry}});

      filled_equal: assert (
        g_new.engine.filled_q[new_drain] == old.filled_q[old_drain] &&
        g_new.engine.filled_q[wrap({1'b0, new_drain} + 3'd1)] == old.filled_q[!old_drain] &&
        g_new.engine.filled_q[shown_entry] == 2'b00);

      port_equal: assert (!old.lsu_st_valid || old.lsu_st_data == g_new.engine.entry_q[shown_entry]);

      idle_when_free: assert (busy || (
        old.read_beat_q == 4'd8 && !old.read_half_q && old.reserved_q == 2'd0 && old.stage_valid_q == '0 &&
        !old.lsu_st_valid && old.last_read_q == 2'b00 && old.filled_q == '0));

      beat_count: assert (
        old.read_beat_q <= 4'd8 && !(old.read_beat_q[3] && old.read_half_q) && old.reserved_q <= 2'd2 &&
        moved_count <= 4'd8 && old.moved_q == moved_count[2:0] && (moved_count != 4'd0 || !old.lsu_st_valid) &&
        (!busy || moved_count == 4'd0 || old.port_last_q == (moved_count == 4'd8)) &&
        (!old.last_read_q[0] || old.stage_valid_q[0]) && (!old.last_read_q[1] || old.stage_valid_q[1]));

      unreserved_empty: assert (
        (old.reserved_q != 2'd0 || old.filled_q[old_drain] == 2'b00) &&
        (old.reserved_q == 2'd2 || old.filled_q[!old_drain] == 2'b00) &&
        (!old.read_half_q || !old.filled_q[old_drain ^ pending[0]][1]));
    end
  end

  for (genvar offset = 0; offset < 2; offset++) begin : g_offset
    logic [1:0] new_entry;
    logic       old_entry;

    assign new_entry = wrap({1'b0, new_drain} + 3'(offset));
    assign old_entry = old_drain ^ offset[0];

    for (genvar half = 0; half < 2; half++) begin : g_half
      always_comb begin
        if (started && LEMMA && !REACH && old.filled_q[old_entry][half]) begin
          buffer_equal: assert (
            g_new.engine.entry_q[new_entry][half] == old.buffer_q[old_entry][half] &&
            g_new.engine.entry_q[new_entry][2 + half] == old.buffer_q[old_entry][2 + half]);
        end
      end
    end
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    logic [1:0] offset;

    assign offset = wrap({1'b0, g_new.engine.stage_entry_q[stage]} + 3'd3 - {1'b0, new_drain});

    always_comb begin
      if (started && LEMMA && !REACH && old.stage_valid_q[stage]) begin
        stage_equal: assert (
          g_new.engine.stage_lane_q[stage] == old.stage_lane_q[stage] &&
          g_new.engine.stage_half_q[stage] == old.stage_half_q[stage] &&
          g_new.engine.stage_entry_q[stage] <= 2'd2 && offset <= 2'd1 &&
          old.stage_entry_q[stage] == (old_drain ^ offset[0]));

        stage_target: assert (
          (offset < pending || (offset == pending && old.read_half_q && !old.stage_half_q[stage])) &&
          !old.filled_q[old.stage_entry_q[stage]][old.stage_half_q[stage]]);
      end
    end

    for (genvar other = stage + 1; other < 5; other++) begin : g_other
      always_comb begin
        if (started && LEMMA && !REACH && old.stage_valid_q[stage] && old.stage_valid_q[other]) begin
          stage_distinct: assert (
            g_new.engine.stage_entry_q[stage] != g_new.engine.stage_entry_q[other] ||
            old.stage_half_q[stage] != old.stage_half_q[other]);
        end
      end
    end
  end

  // covers
  logic finished = 1'b0;
  logic stalled = 1'b0;

  always_ff @(posedge store_clk) begin
    if (!reset && old_finish) begin
      finished <= 1'b1;
    end
    stalled <= old_lsu_st_valid && !lsu_st_ready;
  end

  always_comb begin
    if (REACH && !SINGLE && started && !free_clk) begin
      store_issued: cover (start && !reset);
      store_finished: cover (old_finish && !reset);
      second_store_issued: cover (start && !reset && finished);
      clock_cut: cover (!clock_enable && !reset && finished);
      port_stalled: cover (old_lsu_st_valid && !lsu_st_ready && !reset && !reset_request);
      buffer_full_at_stall: cover (old_lsu_st_valid && !lsu_st_ready && old.reserved_q == 2'd2 &&
        old.filled_q == 4'b1111 && !reset);
      take_after_stall: cover (stalled && old_lsu_st_valid && lsu_st_ready && old.drain_ready && !reset &&
        !reset_request);
      lane_slot_taken: cover (!old.read_beat_q[3] && old.room && !lane_read_free[old.read_lane] && !reset);
      reset_in_store: cover (reset && busy && old.read_beat_q == 4'd4);
      reset_request_at_port: cover (reset_request && old_lsu_st_valid && !reset);
    end
  end

  always_comb begin
    if (REACH && SINGLE && started && !free_clk) begin
      single_finished: cover (old_finish);
      single_idle: cover (finished && !busy && !old_lsu_st_valid);
    end
  end

endmodule
