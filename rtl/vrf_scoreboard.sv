module vrf_scoreboard #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int GROUP_BITS = NUMBER_BITS - 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        head_valid,
  input  logic [7:0]                  head_tag,
  input  logic                        head_is_load,
  input  logic                        head_is_store,
  input  logic                        head_is_tmma,
  input  logic                        head_transposed,
  input  logic                        head_refused,
  input  logic [NUMBER_BITS-1:0]      head_vr,
  input  logic [NUMBER_BITS-1:0]      head_va,
  input  logic [NUMBER_BITS-1:0]      head_vb,
  input  logic [1:0]                  tmma_late,
  input  logic [1:0]                  tmma_a_done,
  input  logic [1:0]                  tmma_b_done,
  input  logic [1:0]                  tmma_finish,
  input  logic                        load_finish,
  input  logic                        store_read_done,
  input  logic                        store_finish,
  input  logic [2:0]                  completion_used,
  input  logic [1:0]                  tmma_writing,
  input  logic                        load_writing,
  output logic [1:0]                  issue_tmma,
  output logic [1:0]                  tmma_start,
  output logic                        tmma_start_transposed,
  output logic [1:0]                  tmma_running,
  output logic                        issue_load,
  output logic                        issue_store,
  output logic                        issue_refused,
  output logic                        pop,
  output logic                        stall,
  output logic [1:0]                  tmma_busy,
  output logic [1:0][NUMBER_BITS-1:0] tmma_va,
  output logic [1:0][NUMBER_BITS-1:0] tmma_vb,
  output logic [1:0][GROUP_BITS-1:0]  tmma_group,
  output logic [1:0][7:0]             tmma_tag,
  output logic                        load_busy,
  output logic [NUMBER_BITS-1:0]      load_vd,
  output logic [7:0]                  load_tag,
  output logic                        store_busy,
  output logic [NUMBER_BITS-1:0]      store_vs,
  output logic [7:0]                  store_tag
);

  function automatic logic [REGISTERS-1:0] register_bit(input logic [NUMBER_BITS-1:0] number);
    register_bit = REGISTERS'(1) << number;
  endfunction

  function automatic logic [REGISTERS-1:0] group_bits(input logic [GROUP_BITS-1:0] group);
    group_bits = REGISTERS'(4'hF) << {group, 2'b00};
  endfunction

  logic [1:0]                a_valid_q;
  logic [1:0]                b_valid_q;
  logic                      store_read_valid_q;
  logic [1:0][REGISTERS-1:0] a_read_mask;
  logic [1:0][REGISTERS-1:0] b_read_mask;
  logic [1:0][REGISTERS-1:0] tmma_write_mask;
  logic [REGISTERS-1:0]      store_read_mask;
  logic [REGISTERS-1:0]      load_write_mask;
  logic [REGISTERS-1:0]      read_masks;
  logic [REGISTERS-1:0]      write_masks;
  logic [REGISTERS-1:0]      head_register;
  logic [REGISTERS-1:0]      head_operands;
  logic [REGISTERS-1:0]      head_group;
  logic                      load_conflict;
  logic                      store_conflict;
  logic                      tmma_conflict;
  logic                      conflict;
  logic [1:0]                tmma_waiting;
  logic [1:0]                tmma_transposed;
  logic [1:0]                start_allowed;
  logic                      tmma_slot_free;
  logic [2:0]                busy_count;
  logic                      completion_room;
  logic                      issue_tmma_any;
  logic                      context_choice;

  // masks of the slots in flight
  for (genvar i = 0; i < 2; i++) begin : g_context_masks
    assign a_read_mask[i] = a_valid_q[i] ? register_bit(tmma_va[i]) : '0;
    assign b_read_mask[i] = b_valid_q[i] ? register_bit(tmma_vb[i]) : '0;
    assign tmma_write_mask[i] = tmma_busy[i] ? group_bits(tmma_group[i]) : '0;
  end

  assign store_read_mask = store_read_valid_q ? register_bit(store_vs) : '0;
  assign load_write_mask = load_busy ? register_bit(load_vd) : '0;
  assign read_masks = a_read_mask[0] | a_read_mask[1] | b_read_mask[0] | b_read_mask[1] | store_read_mask;
  assign write_masks = tmma_write_mask[0] | tmma_write_mask[1] | load_write_mask;

  // conflicts of the head
  assign head_register = register_bit(head_vr);
  assign head_operands = register_bit(head_va) | register_bit(head_vb);
  assign head_group = group_bits(head_vr[NUMBER_BITS-1:2]);

  assign load_conflict = |(head_register & (read_masks | write_masks));
  assign store_conflict = |(head_register & write_masks);

  // A group write of the other TMMA context is left out of the group check, because a
  // TMMA of the same group accumulates on the older one's result. The older context's
  // reads stay in, and the operands are checked against every write.
  assign tmma_conflict = |(head_operands & write_masks) || |(head_group & (read_masks | load_write_mask));

  always_comb begin
    conflict = 1'b0;
    if (head_is_load) begin
      conflict = load_conflict;
    end
    if (head_is_store) begin
      conflict = store_conflict;
    end
    if (head_is_tmma) begin
      conflict = tmma_conflict;
    end
  end

  assign stall = head_valid && !head_refused && conflict;

  // free slots
  assign tmma_slot_free = !tmma_busy[0] || !tmma_busy[1];
  assign busy_count = {2'b00, tmma_busy[0]} + {2'b00, tmma_busy[1]} + {2'b00, load_busy} + {2'b00, store_busy};
  assign completion_room = ({1'b0, completion_used} + {1'b0, busy_count}) <= 4'd4;

  // issue
  assign issue_tmma_any = head_valid && head_is_tmma && !tmma_conflict && tmma_slot_free;
  assign context_choice = tmma_busy[0];
  assign issue_tmma[0] = issue_tmma_any && !context_choice;
  assign issue_tmma[1] = issue_tmma_any && context_choice;
  assign issue_load = head_valid && head_is_load && !load_conflict && !load_busy;
  assign issue_store = head_valid && head_is_store && !store_conflict && !store_busy;
  assign issue_refused = head_valid && head_refused && completion_room;
  assign pop = issue_tmma_any || issue_load || issue_store || issue_refused;

  // TMMA start
  // A TMMA takes its slot at issue and starts once the other slot is idle or late, so a second
  // TMMA starts 64 cycles after the older one and leaves the queue head at once. At most one slot
  // waits, and only while the other runs, so two starts never fall on one edge.
  assign tmma_running = tmma_busy & ~tmma_waiting;
  assign start_allowed[0] = !tmma_running[1] || tmma_late[1];
  assign start_allowed[1] = !tmma_running[0] || tmma_late[0];
  assign tmma_start = (issue_tmma | tmma_waiting) & start_allowed;
  assign tmma_start_transposed = tmma_waiting != 2'b00 ? |(tmma_waiting & tmma_transposed) : head_transposed;

  // slot records
  for (genvar i = 0; i < 2; i++) begin : g_context_record
    always_ff @(posedge clk) begin
      if (reset) begin
        tmma_busy[i] <= 1'b0;
        tmma_waiting[i] <= 1'b0;
        a_valid_q[i] <= 1'b0;
        b_valid_q[i] <= 1'b0;
      end else if (issue_tmma[i]) begin
        tmma_waiting[i] <= !start_allowed[i];
        tmma_busy[i] <= 1'b1;
        a_valid_q[i] <= 1'b1;
        b_valid_q[i] <= 1'b1;
      end else begin
        if (tmma_start[i]) begin
          tmma_waiting[i] <= 1'b0;
        end
        if (tmma_finish[i]) begin
          tmma_busy[i] <= 1'b0;
        end
        if (tmma_a_done[i]) begin
          a_valid_q[i] <= 1'b0;
        end
        if (tmma_b_done[i]) begin
          b_valid_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue_tmma[i]) begin
        tmma_va[i] <= head_va;
        tmma_vb[i] <= head_vb;
        tmma_group[i] <= head_vr[NUMBER_BITS-1:2];
        tmma_tag[i] <= head_tag;
        tmma_transposed[i] <= head_transposed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_busy <= 1'b0;
    end else if (issue_load) begin
      load_busy <= 1'b1;
    end else if (load_finish) begin
      load_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      load_vd <= head_vr;
      load_tag <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      store_busy <= 1'b0;
      store_read_valid_q <= 1'b0;
    end else if (issue_store) begin
      store_busy <= 1'b1;
      store_read_valid_q <= 1'b1;
    end else begin
      if (store_finish) begin
        store_busy <= 1'b0;
      end
      if (store_read_done) begin
        store_read_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_store) begin
      store_vs <= head_vr;
      store_tag <= head_tag;
    end
  end

  // writes never reach a register that a slot still reads
  // Each check starts a clock after its attempt, so that it is disabled by the reset
  // register before it can judge a random power-up state.
  load_write_unread: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> load_writing |-> !(|(register_bit(load_vd) & read_masks))
  );

  for (genvar i = 0; i < 2; i++) begin : g_write_check
    tmma_write_unread: assert property (
      @(posedge clk) disable iff (reset)
      1'b1 |=> tmma_writing[i] |-> !(|(group_bits(tmma_group[i]) & read_masks))
    );
  end

  start_alone: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> tmma_start != 2'b11 && tmma_waiting != 2'b11 && ((tmma_waiting & ~tmma_busy) == 2'b00)
  );

  finish_of_busy: assert property (
    @(posedge clk) disable iff (reset)
    1'b1 |=> ((tmma_finish & ~tmma_busy) == 2'b00) && (!load_finish || load_busy) && (!store_finish || store_busy)
  );

endmodule
