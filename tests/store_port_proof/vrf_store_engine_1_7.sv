// release 1.7's store engine, copied from commit 3abaf1c with the module renamed
module vrf_store_engine_1_7 #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int ADDRESS_BITS = $clog2(2 * REGISTERS)
) (
  input  logic                    clk,
  input  logic                    free_clk,
  input  logic                    clock_enable,
  input  logic                    scan_en,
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

  logic [3:0]              read_beat_q;
  logic                    read_half_q;
  logic [1:0]              reserved_q;
  logic                    fill_entry_q;
  logic                    drain_entry_q;
  logic [1:0][1:0]         filled_q;
  logic [1:0][3:0][63:0]   buffer_q;
  logic [STAGES-1:0]       stage_valid_q;
  logic [STAGES-1:0][1:0]  stage_lane_q;
  logic [STAGES-1:0]       stage_half_q;
  logic [STAGES-1:0]       stage_entry_q;
  logic [1:0]              last_read_q;
  logic                    reading;
  logic                    room;
  logic                    drain_ready;
  logic                    drain_idle;
  logic                    move;
  logic                    port_take;
  logic [2:0]              moved_q;
  logic                    port_last_q;
  logic                    port_clk;
  logic                    port_armed;
  logic                    port_idle;
  logic                    port_enable;
  logic                    arrive;
  logic [1:0]              arrive_lane;
  logic                    arrive_half;
  logic                    arrive_entry;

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

  // beat buffer
  assign arrive = stage_valid_q[STAGES-1];
  assign arrive_lane = stage_lane_q[STAGES-1];
  assign arrive_half = stage_half_q[STAGES-1];
  assign arrive_entry = stage_entry_q[STAGES-1];

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer_q[arrive_entry][{1'b0, arrive_half}] <= spine_in[arrive_lane][63:0];
      buffer_q[arrive_entry][{1'b1, arrive_half}] <= spine_in[arrive_lane][127:64];
    end
  end

  assign drain_ready = filled_q[drain_entry_q] == 2'b11;
  assign port_take = lsu_st_valid && lsu_st_ready;
  assign drain_idle = drain_ready && !lsu_st_valid;
  assign move = drain_idle || (drain_ready && lsu_st_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      filled_q <= '0;
    end else begin
      if (move) begin
        filled_q[drain_entry_q] <= 2'b00;
      end
      if (arrive) begin
        filled_q[arrive_entry][arrive_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_entry_q <= 1'b0;
      drain_entry_q <= 1'b0;
      reserved_q <= 2'd0;
    end else begin
      if (read && read_half_q) begin
        fill_entry_q <= !fill_entry_q;
      end
      if (move) begin
        drain_entry_q <= !drain_entry_q;
      end
      reserved_q <= reserved_q + {1'b0, read && !read_half_q} - {1'b0, move};
    end
  end

  // store port register
  // The register's own clock gate takes the move, so that lsu_st_ready reaches one enable pin and not the
  // selects of 256 multiplexers. The gate stands beside the unit's gate on the free clock, with the unit's
  // enable in its own, because behind it the builder clocked the register 36 ps after the spine's mean.
  // Ready arrives late in the cycle and the gate's enable has the earliest deadline, so ready enters the
  // move at its last gate, and the enable's last gate is a kit cell that synthesis keeps, with ready on
  // its own input. Written as logic, synthesis shared the enable with the move and put ready two gates and
  // a buffer deep, which moved the 1.0 GHz slack at the gate by up to 20 ps between layouts.
  assign port_armed = drain_ready && clock_enable;
  assign port_idle = port_armed && !lsu_st_valid;

  AO21x1_ASAP7_75t_R u_port_enable (
    .A1 (port_armed),
    .A2 (lsu_st_ready),
    .B  (port_idle),
    .Y  (port_enable)
  );

  vrf_clock_gate u_port_gate (
    .clk         (free_clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    lsu_st_data <= buffer_q[drain_entry_q];
  end

  always_ff @(posedge clk) begin
    if (reset || reset_request) begin
      lsu_st_valid <= 1'b0;
    end else if (move) begin
      lsu_st_valid <= 1'b1;
    end else if (port_take) begin
      lsu_st_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_last_q <= 1'b0;
      moved_q <= 3'd0;
    end else if (move) begin
      port_last_q <= moved_q == 3'd7;
      moved_q <= moved_q + 3'd1;
    end
  end

  assign finish = port_take && port_last_q;

  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  entry_filled_once: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> arrive |-> !filled_q[arrive_entry][arrive_half] && !(move && arrive_entry == drain_entry_q)
  );

  reserve_bound: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> reserved_q <= 2'd2
  );

endmodule
