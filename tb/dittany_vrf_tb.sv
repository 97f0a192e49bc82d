`timescale 1ns/1ps

// state shared with the checks that tests/bound_checks binds into the design
package vrf_bench_pkg;
  bit gates_idle = 0;
  int gates_bound = 0;
  longint gate_samples = 0;
  int lanes_bound = 0;
  int cells_bound = 0;
endpackage

module dittany_vrf_tb;
  import vrf_model_pkg::*;
  import vrf_bench_pkg::*;

  `include "tile_cases.svh"

  // clocks
  real period_ns = 1.1765;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  // axi_clk toggles in the same time step as each rising edge of clk, so both
  // clocks rise together without an ordering race between two processes
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [63:0] disp_instr = '0;
  logic disp_ready;
  logic cmpl_valid;
  logic [7:0] cmpl_tag;
  logic cmpl_error;
  logic lsu_ld_valid = 1'b0;
  logic [255:0] lsu_ld_data = '0;
  logic lsu_ld_ready;
  logic lsu_st_valid;
  logic [255:0] lsu_st_data;
  logic lsu_st_ready = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

`ifdef VRF_R64
  dittany_vrf_r64 dut (.*);
`else
  dittany_vrf dut (.*);
`endif

  // run state
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  longint max_cycles = 20000;
  int errors = 0;
  event tick;
  longint judged_free = 0;
  longint judged_full = 0;

  vrf_model model;
  counter_model counters;

  function automatic void fail(string message);
    if (errors >= 25) return;
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= 25) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("disp_ready judged in %0d cycles with a free queue entry and %0d with a full queue", judged_free, judged_full);
    $display("%0d clk cycles", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic string beat_difference(beat_t expected, logic [255:0] seen);
    for (int n = 0; n < 32; n++)
      if (seen[8*n +: 8] !== expected[8*n +: 8])
        return $sformatf("first difference at byte %0d: expected %02h, seen %02h",
                         n, expected[8*n +: 8], seen[8*n +: 8]);
    return "no difference";
  endfunction

  // reset tracking
  int rst_low_edges = 0;
  int axi_rst_low_edges = 0;
  longint rst_release_edge = -1;
  longint axi_release_edge = -1;
  bit armed = 0;
  bit axi_armed = 0;
  bit rst_level = 0;
  bit axi_rst_level = 0;

  // Offers are requeued at edge A and offered again at once, or, with hold_offers, held until the reset
  // ends and then dropped. A load beat on offer at edge A is held either way, so that a port which takes
  // a transfer during the reset is seen to.
  bit hold_offers = 0;
  bit held_load = 0;
  beat_t held_beat;

  // transfers by the edge that takes them, for the reset_edge run
  localparam int TRANSFER_DISPATCH = 0;
  localparam int TRANSFER_LOAD = 1;
  localparam int TRANSFER_STORE = 2;
  localparam int TRANSFER_COMPLETION = 3;
  localparam int TRANSFER_WRITE = 4;
  localparam int TRANSFER_READ = 5;
  localparam int TRANSFER_WRITE_RESPONSE = 6;
  localparam int TRANSFER_READ_RESPONSE = 7;

  typedef struct {
    int kind;
    longint edge_taken;
  } transfer_t;

  bit tracing = 0;
  longint trace_start = 0;
  transfer_t trace[$];
  int watched_output = 0;
  bit watched_samples[longint];

  function automatic void note_transfer(int kind, longint edge_taken);
    transfer_t entry;
    if (!tracing) return;
    entry.kind = kind;
    entry.edge_taken = edge_taken - trace_start;
    trace.push_back(entry);
  endfunction

  // the nine handshake outputs that a reset closes, clk domain first
  function automatic logic output_level(int index);
    case (index)
      0: return disp_ready;
      1: return lsu_ld_ready;
      2: return lsu_st_valid;
      3: return cmpl_valid;
      4: return s_axi_awready;
      5: return s_axi_wready;
      6: return s_axi_arready;
      7: return s_axi_bvalid;
      default: return s_axi_rvalid;
    endcase
  endfunction

  function automatic void watch_outputs();
    if (!tracing) return;
    if (watched_output < 4 || axi_clk === 1'b1)
      watched_samples[cycle - trace_start] = output_level(watched_output) === 1'b1;
  endfunction

  // dispatcher
  typedef struct {
    instr_t instr;
    bit [36:0] filler;
    vreg_t load_data;
    int gap;
    int beat_delay;
    int last_beat_edge;
    int memory_base;
    int memory_row;
  } request_t;

  request_t dispatch_queue[$];
  request_t offered;
  bit offering = 0;
  int dispatch_wait = -1;
  int dispatch_gap_percent = 0;
  bit dispatch_hold = 0;
  longint taken_count = 0;

  // load-store unit
  typedef struct {
    bit [7:0] tag;
    int order;
    longint taken_edge;
    vreg_t data;
    int beat;
    int beat_delay;
    longint last_beat_edge;
  } load_job_t;

  load_job_t load_jobs[$];
  bit load_offering = 0;
  longint last_load_beat_edge = -10;
  int load_gap_percent = 0;
  longint load_done_edge[int];

  typedef struct {
    instr_t instr;
    int order;
    longint taken_edge;
    vreg_t data;
    bit known;
    int beat;
    int beat_delay;
    longint last_beat_edge;
    int memory_base;
    int memory_row;
  } store_job_t;

  store_job_t store_jobs[$];
  longint store_done_edge[int];
  int store_stall_percent = 0;
  int store_wait_valid = 0;
  int store_valid_cycles = 0;
  bit last_st_valid = 0;
  bit last_st_ready = 0;
  logic [255:0] last_st_data;

  bit [7:0] memory[24576];

  // instruction lifetimes, by dispatch order
  typedef struct {
    longint taken;
    longint ended;
    bit reported;
  } life_t;

  life_t lives[$];
  longint tmma_report_edges[$];

  // port edges of each LOAD and STORE, by dispatch order
  longint load_ready_edge[int];
  longint load_first_beat_edge[int];
  longint store_valid_edge[int];

  // counters and CTRL
  bit ctrl_may0 = 0;
  bit ctrl_may1 = 1;
  bit ctrl_prev_may0 = 0;
  bit ctrl_prev_may1 = 1;
  longint ctrl_write_edge = -1;
  bit ctrl_write_value = 0;
  int pending_history[2] = '{0, 0};
  bit no_conflicts = 0;
  int completed_now[$];

  // AXI master
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int skew;
    int gap;
  } axi_request_t;

  axi_request_t write_queue[$];
  axi_request_t read_queue[$];
  axi_request_t write_current;
  axi_request_t read_current;
  int write_state = 0;
  int read_state = 0;
  int write_steps = 0;
  int read_steps = 0;
  bit aw_on = 0;
  bit w_on = 0;
  longint read_sample_edge = -1;
  bit read_captured = 0;
  bit read_checked = 0;
  longint expect_low = 0;
  longint expect_high = 0;
  bit expect_may0 = 0;
  bit expect_may1 = 0;
  int axi_stall_percent = 0;
  bit axi_wait_valid = 0;
  bit axi_poll = 0;
  bit [11:0] poll_addresses[$];
  bit last_bvalid = 0;
  bit last_bready = 0;
  logic [1:0] last_bresp;
  bit last_rvalid = 0;
  bit last_rready = 0;
  logic [31:0] last_rdata;
  longint status_edges[$];
  bit status_values[$];

  // STATUS.ERROR and the writes to STATUS
  error_flag_model error_flag = new();
  longint status_write_edge = -1;
  bit status_write_clear = 0;
  bit expect_error_may0 = 0;
  bit expect_error_may1 = 0;
  int same_edge_status = 0;
  int reads_at_set = 0;

  // transfers that a reset met at its edge A
  longint dispatch_edge = -1;
  longint store_beat_edge = -1;
  longint write_taken_edge = -1;
  longint read_taken_edge = -1;
  int hits_dispatch = 0;
  int hits_load = 0;
  int hits_store = 0;
  int hits_write = 0;
  int hits_read = 0;
  int hits_response = 0;
  int hits_counter_read = 0;
  int hits_ctrl_write = 0;
  int same_edge_ctrl = 0;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_VREG_COUNT = 12'h00C;
  localparam bit [11:0] ADDR_TMMA_COUNT = 12'h010;
  localparam bit [11:0] ADDR_LOAD_COUNT = 12'h014;
  localparam bit [11:0] ADDR_STORE_COUNT = 12'h018;
  localparam bit [11:0] ADDR_ERROR_COUNT = 12'h01C;
  localparam bit [11:0] ADDR_STALL_COUNT = 12'h020;

  function automatic int counter_index(bit [11:0] address);
    if (address >= ADDR_TMMA_COUNT && address <= ADDR_STALL_COUNT) return (address - ADDR_TMMA_COUNT) / 4;
    return -1;
  endfunction

  function automatic int beat_address(int base, int row, int beat);
    if (row < 0) return base + 32 * beat;
    return base + 64 * (4 * (beat / 2) + row) + 32 * (beat % 2);
  endfunction

  // instruction words and the bench's own random source; a class, because its
  // methods are called from many places and simulators inline plain functions
  class instruction_builder;
    bit [63:0] state = 64'h9E37_79B9_7F4A_7C15;
    bit [7:0] next_tag = 0;

    function void seed(int value);
      state ^= 64'(value) * 64'hBF58_476D_1CE4_E5B9;
    endfunction

    function bit [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function vreg_t vreg();
      vreg_t value;
      for (int n = 0; n < 64; n++) value[32*n +: 32] = word();
      return value;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int n = 0; n < 8; n++) value[32*n +: 32] = word();
      return value;
    endfunction

    // The 32-register block ignores bits 29:27, so there they stay random in every word below
    // v32, as do unused fields and bits 63:30 on both blocks. With exact set, a field is as given.
    function bit [5:0] field(int number, bit noise, bit exact);
      if (exact || REGISTERS == 64 || number >= 32) return 6'(number);
      return {noise, 5'(number)};
    endfunction

    function request_t request(bit [3:0] opcode, int vr, int va, int vb, bit exact = 0);
      request_t result;
      result.instr.tag = next_tag++;
      result.instr.opcode = opcode;
      result.filler = {5'(word()), word()};
      result.instr.vr = field(vr, result.filler[0], exact);
      result.instr.va = field(va, result.filler[1], exact);
      result.instr.vb = field(vb, result.filler[2], exact);
      result.load_data = vreg();
      result.gap = 0;
      result.beat_delay = 0;
      result.last_beat_edge = 0;
      result.memory_base = -1;
      result.memory_row = -1;
      return result;
    endfunction

    function void push(request_t value);
      dispatch_queue.push_back(value);
    endfunction

    function void load(int vd, int gap = 0, int beat_delay = 0);
      request_t value = request(OP_LOAD, vd, range(0, REGISTERS - 1), range(0, REGISTERS - 1));
      value.gap = gap;
      value.beat_delay = beat_delay;
      push(value);
    endfunction

    function void load_memory(int vd, int base, int row);
      request_t value = request(OP_LOAD, vd, range(0, REGISTERS - 1), range(0, REGISTERS - 1));
      for (int b = 0; b < 8; b++)
        for (int n = 0; n < 32; n++)
          value.load_data[256*b + 8*n +: 8] = memory[beat_address(base, row, b) + n];
      push(value);
    endfunction

    function void store(int vs, int gap = 0, int beat_delay = 0);
      request_t value = request(OP_STORE, vs, range(0, REGISTERS - 1), range(0, REGISTERS - 1));
      value.gap = gap;
      value.beat_delay = beat_delay;
      push(value);
    endfunction

    function void store_memory(int vs, int base, int row);
      request_t value = request(OP_STORE, vs, range(0, REGISTERS - 1), range(0, REGISTERS - 1));
      value.memory_base = base;
      value.memory_row = row;
      push(value);
    endfunction

    function void store_range(int first, int last);
      for (int r = first; r <= last; r++) store(r);
    endfunction

    function void tmma(int vd, int va, int vb, bit transposed = 0, int gap = 0);
      request_t value = request(transposed ? OP_TMMA_T : OP_TMMA, vd, va, vb);
      value.gap = gap;
      push(value);
    endfunction

    function void raw(bit [3:0] opcode, int vr, int va, int vb, int gap = 0, bit exact = 0);
      request_t value = request(opcode, vr, va, vb, exact);
      value.gap = gap < 0 ? 0 : gap;
      push(value);
    endfunction

    // a refused word of a random kind
    function void refused(int gap = 0);
      int kind = range(0, 3);
      bit [3:0] opcode = range(0, 1) ? OP_TMMA : OP_TMMA_T;
      int vd = 4 * range(0, GROUPS - 1);
      case (kind)
        0: raw(4'(range(4, 15)), range(0, REGISTERS - 1), range(0, REGISTERS - 1), range(0, REGISTERS - 1), gap);
        1: raw(opcode, vd + range(1, 3), (vd + 8) % REGISTERS, (vd + 12) % REGISTERS, gap);
        2: raw(opcode, vd, vd + range(0, 3), (vd + 8) % REGISTERS, gap);
        default: raw(opcode, vd, (vd + 8) % REGISTERS, vd + range(0, 3), gap);
      endcase
    endfunction

    // hot registers make hazards likely
    function int hot_register();
      return range(0, 2) == 0 ? range(0, REGISTERS - 1) : range(0, 11);
    endfunction

    function void random_instruction();
      int choice = range(0, 99);
      if (choice < 28) load(hot_register(), 0, range(0, 4) == 0 ? range(1, 30) : 0);
      else if (choice < 52) store(hot_register(), 0, range(0, 4) == 0 ? range(1, 30) : 0);
      else if (choice < 90) begin
        int vd = 4 * range(0, GROUPS - 1);
        int va = hot_register();
        int vb = range(0, 5) == 0 ? va : hot_register();
        if (in_group(vd, va) || in_group(vd, vb)) vd = (vd + 4 * range(1, GROUPS - 1)) % REGISTERS;
        tmma(vd, va, vb, range(0, 1));
      end else refused();
    endfunction
  endclass

  instruction_builder core = new();

  // edge bookkeeping, once per cycle
  always @(negedge clk) begin
    cycle++;
    track_resets();
    watch_outputs();
    check_outputs();
    monitor_completion();
    update_counters();
    update_error();
    check_status_samples();
    drive_dispatch();
    drive_load();
    drive_store();
    if (axi_clk === 1'b1) drive_axi();
    capture_read();
    rst_n = rst_level;
    axi_rst_n = axi_rst_level;
    // the derivative loads and checks twice as many registers in most runs
    if (cycle > max_cycles * REGISTERS / 32) begin
      fail($sformatf("watchdog: no end after %0d cycles", max_cycles * REGISTERS / 32));
      finish_run();
    end
    -> tick;
  end

  function automatic void track_resets();
    if (rst_n === 1'b0) begin
      rst_low_edges++;
      if (rst_low_edges == 1) clk_reset_acts();
    end else begin
      if (rst_low_edges > 0) begin
        rst_release_edge = cycle;
        held_load = 0;
        if (hold_offers) offering = 0;
      end
      rst_low_edges = 0;
    end
    if (axi_clk === 1'b1) begin
      if (axi_rst_n === 1'b0) begin
        axi_rst_low_edges++;
        if (axi_rst_low_edges == 1) axi_reset_acts();
      end else begin
        if (axi_rst_low_edges > 0) begin
          axi_release_edge = cycle;
          if (hold_offers && write_state == 1) write_state = 0;
          if (hold_offers && read_state == 1) read_state = 0;
        end
        axi_rst_low_edges = 0;
      end
    end
  endfunction

  // edge A, the last edge at which the clk ports are open
  function automatic void clk_reset_acts();
    armed = 1;
    if (dispatch_edge == cycle) hits_dispatch++;
    if (last_load_beat_edge == cycle) hits_load++;
    if (store_beat_edge == cycle) hits_store++;
    if (read_state == 2 && counter_index(read_current.address) >= 0 && read_sample_edge >= cycle - 1 &&
        read_sample_edge <= cycle + 1)
      hits_counter_read++;
    foreach (model.pending[n]) begin
      lives[model.pending[n].order].ended = cycle;
    end
    model.discard_all();
    issued_below = model.dispatched;
    held_load = load_offering;
    held_beat = lsu_ld_data;
    load_jobs.delete();
    store_jobs.delete();
    load_offering = 0;
    last_st_valid = 0;
    if (offering && !hold_offers) begin
      dispatch_queue.push_front(offered);
      offering = 0;
    end
    dispatch_wait = -1;
  endfunction

  function automatic void axi_reset_acts();
    axi_armed = 1;
    if (write_taken_edge == cycle) hits_write++;
    if (read_taken_edge == cycle) hits_read++;
    if (write_state == 2 || read_state == 2) hits_response++;
    if (ctrl_write_edge == cycle) hits_ctrl_write++;
    if (!hold_offers) begin
      if (write_state == 1) write_queue.push_front(write_current);
      if (read_state == 1) read_queue.push_front(read_current);
      write_state = 0;
      read_state = 0;
      aw_on = 0;
      w_on = 0;
    end
    if (write_state == 2) write_state = 0;
    if (read_state == 2) read_state = 0;
    last_bvalid = 0;
    last_rvalid = 0;
  endfunction

  function automatic bit load_taking_beats();
    foreach (load_jobs[n])
      if (load_jobs[n].order >= 0 && load_jobs[n].taken_edge <= cycle - 1) return 1;
    return 0;
  endfunction

  // Instructions leave the queue in order, so every instruction older than one seen to issue has issued
  // too. A LOAD has issued once lsu_ld_ready is high for it, a STORE once lsu_st_valid is, and any
  // instruction once it is reported.
  int issued_below = 0;
  int waiting_at_most = 0;
  int waiting_at_least = 0;

  function automatic void note_issue(int order);
    if (order + 1 > issued_below) issued_below = order + 1;
  endfunction

  function automatic void note_issues();
    if (lsu_ld_ready === 1'b1 && load_jobs.size() > 0 && load_jobs[0].order >= 0) note_issue(load_jobs[0].order);
    if (lsu_st_valid === 1'b1 && store_jobs.size() > 0) note_issue(store_jobs[0].order);
  endfunction

  function automatic bit reads_or_writes(instr_t instr, int r);
    case (instr.opcode)
      OP_LOAD, OP_STORE: return register_of(instr.vr) == r;
      default: return register_of(instr.va) == r || register_of(instr.vb) == r || in_group(register_of(instr.vr), r);
    endcase
  endfunction

  // Instructions taken that cannot have issued yet: the first that an older LOAD or STORE holds, and all
  // behind it. A LOAD holds its slot and its register until after its last beat, and a STORE holds its
  // slot until its last beat is taken.
  function automatic int certainly_waiting();
    foreach (model.pending[x]) begin
      pending_t younger = model.pending[x];
      if (younger.order < issued_below || younger.error) continue;
      for (int y = 0; y < x; y++) begin
        pending_t older = model.pending[y];
        if (older.error) continue;
        if (older.instr.opcode == OP_LOAD && !load_done_edge.exists(older.order) &&
            (younger.instr.opcode == OP_LOAD || reads_or_writes(younger.instr, register_of(older.instr.vr))))
          return model.dispatched - younger.order;
        if (older.instr.opcode == OP_STORE && !store_done_edge.exists(older.order) && younger.instr.opcode == OP_STORE)
          return model.dispatched - younger.order;
      end
    end
    return 0;
  endfunction

  function automatic void check_outputs();
    if (!armed) return;
    if ($isunknown({disp_ready, cmpl_valid, lsu_ld_ready, lsu_st_valid}))
      fail($sformatf("unknown control output: disp_ready %b cmpl_valid %b lsu_ld_ready %b lsu_st_valid %b",
                     disp_ready, cmpl_valid, lsu_ld_ready, lsu_st_valid));
    if (rst_low_edges >= 1) begin
      if (disp_ready !== 1'b0 || cmpl_valid !== 1'b0 || lsu_ld_ready !== 1'b0 || lsu_st_valid !== 1'b0)
        fail($sformatf("output high after edge A of rst_n: disp_ready %b cmpl_valid %b lsu_ld_ready %b lsu_st_valid %b",
                       disp_ready, cmpl_valid, lsu_ld_ready, lsu_st_valid));
      return;
    end

    if (rst_low_edges == 0 && rst_release_edge >= 0 && cycle == rst_release_edge + 6 && disp_ready !== 1'b1)
      fail("disp_ready still low at edge Z + 6 after rst_n");

    // dispatch queue, free or full
    note_issues();
    waiting_at_most = model.dispatched - issued_below;
    waiting_at_least = certainly_waiting();
    if (cycle > rst_release_edge + 6 && waiting_at_most <= 3) begin
      judged_free++;
      if (disp_ready !== 1'b1)
        fail($sformatf("disp_ready low with at most %0d instructions taken and not issued", waiting_at_most));
    end
    if (waiting_at_least >= 4) begin
      judged_full++;
      if (disp_ready !== 1'b0)
        fail($sformatf("disp_ready high with %0d instructions taken that cannot have issued", waiting_at_least));
    end

    if (lsu_ld_ready === 1'b1 && rst_low_edges == 0 && !load_taking_beats())
      fail("lsu_ld_ready high while no LOAD is taking beats");

    if (lsu_st_valid === 1'b1 && rst_low_edges == 0) begin
      if (store_jobs.size() == 0 || store_jobs[0].taken_edge > cycle - 1)
        fail("lsu_st_valid high with no STORE in flight");
    end

    // store beat held until taken
    if (last_st_valid && !last_st_ready && rst_low_edges == 0) begin
      if (lsu_st_valid !== 1'b1) fail("lsu_st_valid fell before its beat was taken");
      else if (lsu_st_data !== last_st_data) fail("store beat changed before it was taken");
    end
  endfunction

  function automatic void monitor_completion();
    pending_t entry;
    string message;
    completed_now.delete();
    if (!armed || cmpl_valid !== 1'b1) return;
    if (rst_low_edges >= 1) begin
      fail($sformatf("completion of tag %0d shown at edge %0d, after edge A of rst_n", cmpl_tag, cycle));
      note_transfer(TRANSFER_COMPLETION, cycle + 1);
      return;
    end
    note_transfer(TRANSFER_COMPLETION, cycle + 1);
    if ($isunknown({cmpl_tag, cmpl_error})) begin
      fail($sformatf("unknown completion tag %h or error %b", cmpl_tag, cmpl_error));
      return;
    end
    message = model.complete(cmpl_tag, cmpl_error, entry);
    if (message != "") begin
      fail(message);
      return;
    end
    lives[entry.order].ended = cycle;
    lives[entry.order].reported = 1;
    note_issue(entry.order);
    completed_now.push_back(model.counter_of(entry));
    if (entry.error) return;
    case (entry.instr.opcode)
      OP_STORE: begin
        if (!store_done_edge.exists(entry.order))
          fail($sformatf("%s reported before its last beat was taken", describe(entry.instr)));
        else if (cycle - store_done_edge[entry.order] > 8)
          fail($sformatf("%s reported %0d cycles after its last beat, more than 8", describe(entry.instr),
                         cycle - store_done_edge[entry.order]));
      end
      OP_LOAD: begin
        if (!load_done_edge.exists(entry.order))
          fail($sformatf("%s reported before its eighth beat was taken", describe(entry.instr)));
      end
      default: tmma_report_edges.push_back(cycle);
    endcase
  endfunction

  function automatic void update_counters();
    ctrl_prev_may0 = ctrl_may0;
    ctrl_prev_may1 = ctrl_may1;
    if (axi_clk === 1'b1 && ctrl_write_edge == cycle) begin
      ctrl_may0 = !ctrl_write_value;
      ctrl_may1 = ctrl_write_value;
    end
    if (axi_clk === 1'b1 && axi_rst_low_edges >= 2) begin
      ctrl_may0 = 0;
      ctrl_may1 = 1;
    end

    if (rst_low_edges >= 2) counters.clear();
    else if (armed) begin
      foreach (completed_now[n]) counters.count(completed_now[n], ctrl_prev_may0, ctrl_prev_may1, 1);
      if (!no_conflicts && (pending_history[0] >= 2 || pending_history[1] >= 2))
        counters.count(COUNT_STALL, ctrl_prev_may0, ctrl_prev_may1, 0);
    end
    pending_history[1] = pending_history[0];
    pending_history[0] = model.pending.size();
  endfunction

  // STATUS.ERROR at this clk edge
  function automatic void update_error();
    bit clear = axi_clk === 1'b1 && status_write_edge == cycle && status_write_clear;
    bit set = 0;
    foreach (completed_now[n]) if (completed_now[n] == COUNT_ERROR) set = 1;
    if (set && read_state == 2 && read_current.address == ADDR_STATUS && read_sample_edge == cycle) reads_at_set++;
    error_flag.step(rst_low_edges >= 2, clear, set);
  endfunction

  // STATUS.BUSY, judged once the instructions around the sample have ended
  function automatic void check_status_samples();
    while (status_edges.size() > 0 && status_edges[0] + 12 <= cycle) begin
      longint sample = status_edges.pop_front();
      bit busy = status_values.pop_front();
      bit must_be_busy = 0;
      bit must_be_idle = 1;
      foreach (lives[n]) begin
        longint ended = lives[n].ended;
        if (lives[n].taken > sample) continue;
        if (ended < 0 || ended >= sample - 4) must_be_idle = 0;
        if (lives[n].taken <= sample - 4 &&
            (ended < 0 || (lives[n].reported && ended >= sample + 11) || (!lives[n].reported && ended >= sample + 3)))
          must_be_busy = 1;
      end
      if (must_be_busy && !busy)
        fail($sformatf("STATUS.BUSY read 0 at edge %0d with an instruction in flight", sample));
      if (must_be_idle && busy) fail($sformatf("STATUS.BUSY read 1 at edge %0d with no instruction", sample));
    end
  endfunction

  // dispatch port
  function automatic void commit_dispatch(longint edge_taken);
    instr_t instr = offered.instr;
    int order = model.dispatched;
    life_t life;
    model.dispatch(instr, offered.load_data, edge_taken);
    life.taken = edge_taken;
    life.ended = -1;
    life.reported = 0;
    lives.push_back(life);
    taken_count++;
    dispatch_edge = edge_taken;
    note_transfer(TRANSFER_DISPATCH, edge_taken);
    if (refused(instr)) return;
    if (instr.opcode == OP_LOAD) begin
      for (int n = load_jobs.size() - 1; n >= 0; n--)
        if (load_jobs[n].order < 0 && load_jobs[n].tag == instr.tag) begin
          load_jobs[n].order = order;
          load_jobs[n].taken_edge = edge_taken;
          break;
        end
    end else if (instr.opcode == OP_STORE) begin
      store_job_t job;
      job.instr = instr;
      job.order = order;
      job.taken_edge = edge_taken;
      job.data = model.value[register_of(instr.vr)];
      job.known = model.known[register_of(instr.vr)];
      job.beat = 0;
      job.beat_delay = offered.beat_delay;
      job.last_beat_edge = offered.last_beat_edge;
      job.memory_base = offered.memory_base;
      job.memory_row = offered.memory_row;
      store_jobs.push_back(job);
    end
  endfunction

  function automatic void drive_dispatch();
    if (!offering && armed && !dispatch_hold && dispatch_queue.size() > 0) begin
      if (dispatch_wait < 0) begin
        dispatch_wait = dispatch_queue[0].gap;
        if (core.range(0, 99) < dispatch_gap_percent) dispatch_wait += core.range(1, 4);
      end
      if (dispatch_wait > 0) dispatch_wait--;
      else begin
        offered = dispatch_queue.pop_front();
        dispatch_wait = -1;
        offering = 1;
        if (offered.instr.opcode == OP_LOAD) begin
          load_job_t job;
          job.tag = offered.instr.tag;
          job.order = -1;
          job.taken_edge = -1;
          job.data = offered.load_data;
          job.beat = 0;
          job.beat_delay = offered.beat_delay;
          job.last_beat_edge = offered.last_beat_edge;
          load_jobs.push_back(job);
        end
      end
    end
    disp_valid = offering;
    disp_instr = offering ? encode(offered.instr, offered.filler) : {core.word(), core.word()};
    if (offering && disp_ready === 1'b1 && rst_low_edges >= 1) begin
      fail($sformatf("%s taken at edge %0d, after edge A of rst_n", describe(offered.instr), cycle + 1));
      note_transfer(TRANSFER_DISPATCH, cycle + 1);
    end else if (offering && disp_ready === 1'b1) begin
      commit_dispatch(cycle + 1);
      offering = 0;
    end
  endfunction

  function automatic void drive_load();
    bit may_offer;
    if (lsu_ld_ready === 1'b1 && load_jobs.size() > 0 && load_jobs[0].order >= 0 &&
        !load_ready_edge.exists(load_jobs[0].order))
      load_ready_edge[load_jobs[0].order] = cycle;
    if (held_load) begin
      lsu_ld_valid = 1;
      lsu_ld_data = held_beat;
      if (lsu_ld_ready === 1'b1) begin
        fail($sformatf("load beat taken at edge %0d, after edge A of rst_n", cycle + 1));
        note_transfer(TRANSFER_LOAD, cycle + 1);
      end
      return;
    end
    if (!load_offering && armed && load_jobs.size() > 0) begin
      may_offer = core.range(0, 99) >= load_gap_percent;
      if (load_jobs[0].beat_delay > 0 &&
          (load_jobs[0].taken_edge < 0 || cycle + 1 < load_jobs[0].taken_edge + load_jobs[0].beat_delay))
        may_offer = 0;
      if (load_jobs[0].beat == 7 && cycle + 1 < load_jobs[0].last_beat_edge) may_offer = 0;
      load_offering = may_offer;
    end
    lsu_ld_valid = load_offering;
    lsu_ld_data = load_offering ? beat_of(load_jobs[0].data, load_jobs[0].beat) : core.beat();
    if (load_offering && lsu_ld_ready === 1'b1) begin
      longint edge_taken = cycle + 1;
      if (load_jobs[0].order < 0 || load_jobs[0].taken_edge > edge_taken - 2)
        fail($sformatf("load beat %0d of tag %0d taken before its LOAD could issue",
                       load_jobs[0].beat, load_jobs[0].tag));
      if (edge_taken - last_load_beat_edge < 2) fail("load beats taken at two consecutive edges");
      last_load_beat_edge = edge_taken;
      note_transfer(TRANSFER_LOAD, edge_taken);
      if (load_jobs[0].beat == 0 && load_jobs[0].order >= 0) load_first_beat_edge[load_jobs[0].order] = edge_taken;
      load_jobs[0].beat++;
      if (load_jobs[0].beat == 8) begin
        if (load_jobs[0].order >= 0) load_done_edge[load_jobs[0].order] = edge_taken;
        void'(load_jobs.pop_front());
      end
      load_offering = 0;
    end
  endfunction

  function automatic void drive_store();
    bit ready;
    if (lsu_st_valid === 1'b1) store_valid_cycles++;
    else store_valid_cycles = 0;
    if (lsu_st_valid === 1'b1 && store_jobs.size() > 0 && !store_valid_edge.exists(store_jobs[0].order))
      store_valid_edge[store_jobs[0].order] = cycle;
    ready = armed && core.range(0, 99) >= store_stall_percent && store_valid_cycles > store_wait_valid;
    if (store_jobs.size() > 0) begin
      if (store_jobs[0].beat_delay > 0 && cycle + 1 < store_jobs[0].taken_edge + store_jobs[0].beat_delay) ready = 0;
      if (store_jobs[0].beat == 7 && cycle + 1 < store_jobs[0].last_beat_edge) ready = 0;
    end
    lsu_st_ready = ready;
    if (ready && rst_low_edges >= 1 && lsu_st_valid === 1'b1) begin
      fail($sformatf("store beat taken at edge %0d, after edge A of rst_n", cycle + 1));
      note_transfer(TRANSFER_STORE, cycle + 1);
    end
    if (ready && armed && rst_low_edges < 1 && lsu_st_valid === 1'b1 && store_jobs.size() > 0) begin
      longint edge_taken = cycle + 1;
      store_job_t job = store_jobs[0];
      beat_t expected = beat_of(job.data, job.beat);
      if (job.taken_edge > edge_taken - 2)
        fail($sformatf("%s beat %0d taken before the STORE could issue", describe(job.instr), job.beat));
      if (job.known && lsu_st_data !== expected)
        fail($sformatf("%s beat %0d: %s", describe(job.instr), job.beat,
                       beat_difference(expected, lsu_st_data)));
      if (job.memory_base >= 0)
        for (int n = 0; n < 32; n++)
          memory[beat_address(job.memory_base, job.memory_row, job.beat) + n] = lsu_st_data[8*n +: 8];
      store_jobs[0].beat++;
      store_beat_edge = edge_taken;
      note_transfer(TRANSFER_STORE, edge_taken);
      if (store_jobs[0].beat == 8) begin
        store_done_edge[job.order] = edge_taken;
        void'(store_jobs.pop_front());
      end
    end
    last_st_valid = lsu_st_valid === 1'b1;
    last_st_ready = ready;
    last_st_data = lsu_st_data;
  endfunction

  // AXI master, once per axi_clk cycle
  function automatic void drive_axi();
    bit in_reset;
    bit ready;
    if (!axi_armed) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
      return;
    end
    in_reset = axi_rst_low_edges >= 1;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown AXI handshake output");
    if (in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI handshake output high after edge A of axi_rst_n");
    end else begin
      if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
      if (s_axi_awready === 1'b1 && s_axi_bvalid === 1'b1) fail("write ready while a write response waits");
      if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) fail("write ready without both write valids");
      if (s_axi_arready === 1'b1 && s_axi_rvalid === 1'b1) fail("read ready while a read response waits");
      // a read taken but not yet answered counts as a waiting response
      if (axi_release_edge >= 0 && cycle >= axi_release_edge + 2 && axi_rst_low_edges == 0 &&
          read_state != 2 && s_axi_arready !== 1'b1 && s_axi_rvalid !== 1'b1)
        fail("s_axi_arready low with no read outstanding");
    end

    // write response
    if (last_bvalid && !last_bready && !in_reset) begin
      if (s_axi_bvalid !== 1'b1) fail("s_axi_bvalid fell before the response was taken");
      else if (s_axi_bresp !== last_bresp) fail("s_axi_bresp changed before the response was taken");
    end
    if (s_axi_bvalid === 1'b1 && !in_reset) begin
      if (write_state != 2) fail("write response with no write outstanding");
      else if (s_axi_bresp !== 2'b00) fail($sformatf("write response %b, expected OKAY", s_axi_bresp));
    end
    ready = core.range(0, 99) >= axi_stall_percent && (!axi_wait_valid || s_axi_bvalid === 1'b1);
    s_axi_bready = ready;
    last_bvalid = s_axi_bvalid === 1'b1;
    last_bready = ready;
    last_bresp = s_axi_bresp;
    if (s_axi_bvalid === 1'b1 && ready) begin
      if (in_reset) fail($sformatf("write response taken at edge %0d, after edge A of axi_rst_n", cycle + 2));
      note_transfer(TRANSFER_WRITE_RESPONSE, cycle + 2);
    end
    if (write_state == 2) begin
      write_steps++;
      if (s_axi_bvalid === 1'b1 && ready) write_state = 0;
      else if (write_steps > 12 && !in_reset && s_axi_bvalid !== 1'b1)
        fail("no write response within 12 axi_clk cycles");
    end

    // read response
    if (last_rvalid && !last_rready && !in_reset) begin
      if (s_axi_rvalid !== 1'b1) fail("s_axi_rvalid fell before the response was taken");
      else if (s_axi_rdata !== last_rdata) fail("s_axi_rdata changed before the response was taken");
    end
    if (s_axi_rvalid === 1'b1 && !in_reset) begin
      if (read_state != 2) fail("read response with no read outstanding");
      else if (!read_checked) begin
        check_read_data();
        read_checked = 1;
      end
    end
    ready = core.range(0, 99) >= axi_stall_percent && (!axi_wait_valid || s_axi_rvalid === 1'b1);
    s_axi_rready = ready;
    last_rvalid = s_axi_rvalid === 1'b1;
    last_rready = ready;
    last_rdata = s_axi_rdata;
    if (s_axi_rvalid === 1'b1 && ready) begin
      if (in_reset) fail($sformatf("read response taken at edge %0d, after edge A of axi_rst_n", cycle + 2));
      note_transfer(TRANSFER_READ_RESPONSE, cycle + 2);
    end
    if (read_state == 2) begin
      read_steps++;
      if (s_axi_rvalid === 1'b1 && ready) read_state = 0;
      else if (read_steps > 12 && !in_reset && s_axi_rvalid !== 1'b1)
        fail("no read response within 12 axi_clk cycles");
    end

    // write request
    if (write_state == 0 && write_queue.size() > 0) begin
      if (write_queue[0].gap > 0) write_queue[0].gap--;
      else begin
        write_current = write_queue.pop_front();
        write_state = 1;
        write_steps = 0;
      end
    end
    if (write_state == 1) begin
      bit address_taken;
      bit data_taken;
      aw_on = write_current.skew >= 0 || write_steps >= -write_current.skew;
      w_on = write_current.skew <= 0 || write_steps >= write_current.skew;
      write_steps++;
      s_axi_awvalid = aw_on;
      s_axi_wvalid = w_on;
      s_axi_awaddr = write_current.address;
      s_axi_wdata = write_current.data;
      s_axi_wstrb = write_current.strobe;
      address_taken = aw_on && s_axi_awready === 1'b1;
      data_taken = w_on && s_axi_wready === 1'b1;
      if (address_taken != data_taken) fail("write address and data taken at different edges");
      if ((address_taken || data_taken) && in_reset) begin
        fail($sformatf("write to %03h taken at edge %0d, after edge A of axi_rst_n", write_current.address, cycle + 2));
        note_transfer(TRANSFER_WRITE, cycle + 2);
      end else if (address_taken && data_taken) begin
        note_transfer(TRANSFER_WRITE, cycle + 2);
        write_state = 2;
        write_steps = 0;
        write_taken_edge = cycle + 2;
        if (write_current.address == ADDR_CTRL) begin
          ctrl_write_edge = cycle + 2;
          ctrl_write_value = write_current.data[0];
        end
        if (write_current.address == ADDR_STATUS) begin
          status_write_edge = cycle + 2;
          status_write_clear = write_current.data[1];
        end
      end else if (write_steps > 16 && !in_reset && axi_rst_low_edges == 0)
        fail("write request not taken within 16 axi_clk cycles");
    end else begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_awaddr = 12'(core.word());
      s_axi_wdata = core.word();
      s_axi_wstrb = 4'(core.word());
    end

    // read request
    if (read_state == 0 && read_queue.size() == 0 && axi_poll && poll_addresses.size() > 0) begin
      axi_request_t request;
      request.address = poll_addresses[core.range(0, poll_addresses.size() - 1)];
      request.gap = 0;
      read_queue.push_back(request);
    end
    if (read_state == 0 && read_queue.size() > 0) begin
      if (read_queue[0].gap > 0) read_queue[0].gap--;
      else begin
        read_current = read_queue.pop_front();
        read_state = 1;
        read_steps = 0;
      end
    end
    if (read_state == 1) begin
      s_axi_arvalid = 1;
      s_axi_araddr = read_current.address;
      read_steps++;
      if (s_axi_arready === 1'b1 && in_reset) begin
        fail($sformatf("read of %03h taken at edge %0d, after edge A of axi_rst_n", read_current.address, cycle + 2));
        note_transfer(TRANSFER_READ, cycle + 2);
      end else if (s_axi_arready === 1'b1) begin
        note_transfer(TRANSFER_READ, cycle + 2);
        read_state = 2;
        read_steps = 0;
        read_sample_edge = cycle + 2;
        read_taken_edge = cycle + 2;
        if (read_current.address == ADDR_CTRL && ctrl_write_edge == cycle + 2) same_edge_ctrl++;
        if (read_current.address == ADDR_STATUS && status_write_edge == cycle + 2) same_edge_status++;
        read_captured = 0;
        read_checked = 0;
      end else if (read_steps > 16 && !in_reset && axi_rst_low_edges == 0)
        fail("read request not taken within 16 axi_clk cycles");
    end else begin
      s_axi_arvalid = 0;
      s_axi_araddr = 12'(core.word());
    end
  endfunction

  // a read returns the state after the clk edge before its sample edge
  function automatic void capture_read();
    int index;
    if (read_state != 2 || read_captured || read_sample_edge != cycle + 1) return;
    read_captured = 1;
    index = counter_index(read_current.address);
    if (index >= 0) begin
      expect_low = counters.low[index];
      expect_high = counters.high[index];
    end
    expect_may0 = ctrl_may0;
    expect_may1 = ctrl_may1;
    expect_error_may0 = error_flag.may0;
    expect_error_may1 = error_flag.may1;
  endfunction

  function automatic void check_read_data();
    bit [11:0] address = read_current.address;
    int index = counter_index(address);
    if ($isunknown({s_axi_rdata, s_axi_rresp})) begin
      fail($sformatf("unknown read data %h from %03h", s_axi_rdata, address));
      return;
    end
    if (s_axi_rresp !== 2'b00) fail($sformatf("read response %b from %03h, expected OKAY", s_axi_rresp, address));
    if (!read_captured) begin
      fail("read response before its sample edge");
      return;
    end
    if (index >= 0) begin
      if (s_axi_rdata < expect_low || s_axi_rdata > expect_high)
        fail($sformatf("counter at %03h read %0d, expected %0d..%0d", address, s_axi_rdata, expect_low, expect_high));
    end else if (address == ADDR_ID) begin
      if (s_axi_rdata !== ID_VALUE) fail($sformatf("ID read %h, expected %h", s_axi_rdata, ID_VALUE));
    end else if (address == ADDR_VREG_COUNT) begin
      if (s_axi_rdata !== VREG_COUNT_VALUE)
        fail($sformatf("VREG_COUNT read %h, expected %h", s_axi_rdata, VREG_COUNT_VALUE));
    end else if (address == ADDR_CTRL) begin
      if (s_axi_rdata[31:1] !== '0 || (s_axi_rdata[0] ? !expect_may1 : !expect_may0))
        fail($sformatf("CTRL read %h, expected COUNT_EN %0d", s_axi_rdata, expect_may1));
    end else if (address == ADDR_STATUS) begin
      if (s_axi_rdata[31:2] !== '0) fail($sformatf("STATUS read %h, bits above 1 set", s_axi_rdata));
      if (s_axi_rdata[1] ? !expect_error_may1 : !expect_error_may0)
        fail($sformatf("STATUS read %h, expected ERROR %0d", s_axi_rdata, expect_error_may1));
      status_edges.push_back(read_sample_edge);
      status_values.push_back(s_axi_rdata[0]);
    end else if (s_axi_rdata !== 32'd0)
      fail($sformatf("unlisted address %03h read %h, expected 0", address, s_axi_rdata));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic drain(int limit = 4000);
    int waited = 0;
    while (dispatch_queue.size() > 0 || offering || model.pending.size() > 0 ||
           load_jobs.size() > 0 || store_jobs.size() > 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: %0d queued and %0d in flight after %0d cycles",
                       dispatch_queue.size() + (offering ? 1 : 0), model.pending.size(), limit));
        foreach (model.pending[n])
          $display("  in flight: %s, taken at edge %0d", describe(model.pending[n].instr), model.pending[n].taken_edge);
        finish_run();
      end
    end
  endtask

  task automatic axi_drain(int limit = 400);
    int waited = 0;
    bit polling = axi_poll;
    axi_poll = 0;
    while (write_queue.size() > 0 || read_queue.size() > 0 || write_state != 0 || read_state != 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("AXI requests not finished: %0d writes and %0d reads queued, write state %0d, read state %0d",
                       write_queue.size(), read_queue.size(), write_state, read_state));
        finish_run();
      end
    end
    axi_poll = polling;
  endtask

  function automatic void axi_read(bit [11:0] address, int gap = 0);
    axi_request_t request;
    request.address = address;
    request.gap = gap;
    read_queue.push_back(request);
  endfunction

  function automatic void axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                    int skew = 0, int gap = 0);
    axi_request_t request;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.skew = skew;
    request.gap = gap;
    write_queue.push_back(request);
  endfunction

  task automatic read_all_registers();
    bit [11:0] addresses[$] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TMMA_COUNT, ADDR_LOAD_COUNT,
                                ADDR_STORE_COUNT, ADDR_ERROR_COUNT, ADDR_STALL_COUNT};
    foreach (addresses[n]) axi_read(addresses[n]);
    axi_drain();
  endtask

  task automatic pulse_rst(int length = 8);
    rst_level = 0;
    wait_cycles(length);
    rst_level = 1;
  endtask

  // length in axi_clk edges that sample axi_rst_n low
  task automatic pulse_axi_rst(int length = 4);
    axi_rst_level = 0;
    do @(tick); while (axi_rst_low_edges < length - 1 || axi_clk !== 1'b0);
    axi_rst_level = 1;
  endtask

  task automatic pulse_both(int length = 8, int axi_length = 4);
    fork
      pulse_rst(length);
      pulse_axi_rst(axi_length);
    join
  endtask

  task automatic load_all(int first = 0, int last = REGISTERS - 1);
    for (int r = first; r <= last; r++) core.load(r);
  endtask

  task automatic check_registers(int first = 0, int last = REGISTERS - 1);
    for (int r = first; r <= last; r++) core.store(r);
    drain();
  endtask

  function automatic void random_knobs(int heavy);
    dispatch_gap_percent = core.range(0, 3) == 0 ? core.range(10, 60) : 0;
    load_gap_percent = core.range(0, 2) == 0 ? core.range(10, 20 + 40 * heavy) : 0;
    store_stall_percent = core.range(0, 2) == 0 ? core.range(10, 20 + 50 * heavy) : 0;
    store_wait_valid = core.range(0, 4) == 0 ? core.range(1, 3) : 0;
    axi_stall_percent = core.range(0, 2) == 0 ? core.range(10, 60) : 0;
    axi_wait_valid = core.range(0, 3) == 0;
  endfunction

  function automatic void quiet_knobs();
    dispatch_gap_percent = 0;
    load_gap_percent = 0;
    store_stall_percent = 0;
    store_wait_valid = 0;
    axi_stall_percent = 0;
    axi_wait_valid = 0;
  endfunction

  function automatic void poll_everything();
    poll_addresses = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_TMMA_COUNT, ADDR_LOAD_COUNT, ADDR_STORE_COUNT,
                       ADDR_ERROR_COUNT, ADDR_STALL_COUNT, ADDR_VREG_COUNT, 12'h024, 12'hFFC};
    axi_poll = 1;
  endfunction

  task automatic wait_offered(int limit = 2000);
    int waited = 0;
    while (dispatch_queue.size() > 0 || offering) begin
      @(tick);
      if (++waited > limit) begin
        fail("dispatcher stuck");
        finish_run();
      end
    end
  endtask

  // workload
  // The 32-register block keeps the registers 0 to 23 that its power figures were measured on.
  // On the derivative TMMA k accumulates into group k mod 16 and takes its pair from the group that
  // workload_group gives, odd groups first. The first pass over the groups reads registers 4g and
  // 4g + 1, the second 4g + 2 and 4g + 3 but only in twelve groups. The four that it leaves (4, 6, 8
  // and 10) are stored twice, since each STORE reads 4g + 2 or 4g + 3 of the previous TMMA's group.
  // No operand group is a destination of TMMAs k - 4 to k, so that no reload waits on the scoreboard.
  function automatic int workload_group(int k);
    int m = k % 16;
    return m < 8 ? 2 * m + 1 : (2 * m + 12) % 16;
  endfunction

  function automatic void workload_tmma(int k, output int vd, output int va, output int vb);
    if (REGISTERS == 32) begin
      vd = 4 * (k % 3);
      va = 12 + 2 * (k % 6);
    end else begin
      vd = 4 * (k % 16);
      va = 4 * workload_group(k) + 2 * ((k / 16) % 2);
    end
    vb = va + 1;
  endfunction

  function automatic int workload_store(int k);
    if (REGISTERS == 32) return 4 * ((k + 2) % 3) + (k / 2) % 4;
    return 4 * ((k + 15) % 16) + 2 + (k / 16) % 2;
  endfunction

  // Word w of register r lies in bank (w / 2 + r) mod 4 at address 2r + (w mod 2) in every lane, and
  // a LOAD, a STORE, the A and strip reads of a TMMA and its write-backs each move every word of their
  // registers. Initial-value reads are not counted, so a destination group counts as written only.
  bit [2 * REGISTERS - 1:0] stream_written[4];
  bit [2 * REGISTERS - 1:0] stream_read[4];
  bit stream_watch = 0;
  int stream_noted = 0;

  function automatic void mark_register(int r, bit write);
    for (int w = 0; w < 8; w++) begin
      if (write) stream_written[(w / 2 + r) % 4][2 * r + w % 2] = 1;
      else stream_read[(w / 2 + r) % 4][2 * r + w % 2] = 1;
    end
  endfunction

  function automatic void note_instruction(pending_t entry);
    int vr = register_of(entry.instr.vr);
    stream_noted++;
    if (entry.error) return;
    case (entry.instr.opcode)
      OP_LOAD: mark_register(vr, 1);
      OP_STORE: mark_register(vr, 0);
      default: begin
        for (int m = 0; m < 4; m++) mark_register(vr + m, 1);
        mark_register(register_of(entry.instr.va), 0);
        mark_register(register_of(entry.instr.vb), 0);
      end
    endcase
  endfunction

  // instructions taken in the stream
  task automatic watch_stream(int first);
    int next = first;
    while (stream_watch) begin
      foreach (model.pending[n])
        if (model.pending[n].order >= next) begin
          note_instruction(model.pending[n]);
          next = model.pending[n].order + 1;
        end
      @(tick);
    end
  endtask

  function automatic void check_stream_words(int taken);
    int written = 0;
    int read = 0;
    int first_missing = -1;
    for (int bank = 0; bank < 4; bank++)
      for (int address = 0; address < 2 * REGISTERS; address++) begin
        written += stream_written[bank][address];
        read += stream_read[bank][address];
        if (first_missing < 0 && !(stream_written[bank][address] && stream_read[bank][address]))
          first_missing = 2 * REGISTERS * bank + address;
      end
    $display("stream bank words in each lane: %0d of %0d written, %0d of %0d read, from %0d instructions",
             written, 8 * REGISTERS, read, 8 * REGISTERS, stream_noted);
    if (stream_noted != taken)
      fail($sformatf("%0d instructions of the stream noted, %0d taken", stream_noted, taken));
    if (first_missing >= 0) begin
      int bank = first_missing / (2 * REGISTERS);
      int address = first_missing % (2 * REGISTERS);
      fail($sformatf("stream misses %0d written and %0d read bank words, the first at bank %0d address %0d (v%0d half %0d)",
                     8 * REGISTERS - written, 8 * REGISTERS - read, bank, address, address / 2, address % 2));
    end
  endfunction

  task automatic test_workload();
    int stream = 28;
    int first = 4;
    int first_order;
    real start_ns;
    real end_ns;
    real mean;
    longint edges[$];
    max_cycles = 6000;
    if (REGISTERS == 32) load_all(0, 23);
    else load_all();
    drain();

    // operand pairs reloaded three TMMAs ahead, one register of the previous group stored
    tmma_report_edges.delete();
    first_order = model.dispatched;
    stream_watch = 1;
    fork
      watch_stream(first_order);
    join_none
    for (int k = 0; k < stream; k++) begin
      int vd;
      int va;
      int vb;
      int next_vd;
      int next_va;
      int next_vb;
      workload_tmma(k, vd, va, vb);
      workload_tmma(k + 3, next_vd, next_va, next_vb);
      core.tmma(vd, va, vb, k % 4 == 3);
      if (k % 2 == 0) begin
        core.load(next_va);
        core.load(next_vb);
      end else begin
        core.load((k / 2) % 2 ? next_vb : next_va);
        core.store(workload_store(k));
      end
    end
    while (tmma_report_edges.size() < first + 1) @(tick);
    start_ns = $realtime;
    drain();
    end_ns = $realtime;
    stream_watch = 0;

    edges = tmma_report_edges;
    if (edges.size() != stream)
      fail($sformatf("%0d TMMA completions in the stream, expected %0d", edges.size(), stream));
    else begin
      mean = real'(edges[stream - 1] - edges[first]) / real'(stream - 1 - first);
      $display("FIGURE cycles_per_tile %0.2f", mean);
      $display("FIGURE busy_start_ns %0.3f", start_ns);
      $display("FIGURE busy_end_ns %0.3f", end_ns);
      if (mean > 64.0) fail($sformatf("TMMA completions %0.2f cycles apart, more than 64", mean));
    end
    if (REGISTERS == 64) check_stream_words(model.dispatched - first_order);

    wait_cycles(16);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    gates_idle = 1;
    wait_cycles(1000);
    gates_idle = 0;
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if ($test$plusargs("bound_checks")) check_idle_gates(1000);
    if (REGISTERS == 32) check_registers(0, 23);
    else check_registers();
  endtask

  // idle clock gates
  // the RTL's six unit gates (sequencer, load-store and one in each lane) are ICGx2 cells, of
  // which a netlist flattened for simulation keeps fewer, and the ICGx1 gates that synthesis
  // adds in the spine are not bound
  function automatic void check_idle_gates(int window);
    $display("idle window: %0d clock gates, %0d enable samples", gates_bound, gate_samples);
    if (gates_bound == 0)
      fail("no clock gate bound to the idle check");
    else if (gate_samples < longint'(gates_bound) * (window - 1))
      fail($sformatf("%0d clock gate enable samples in an idle window of %0d cycles, expected %0d for each gate",
                     gate_samples, window, window));
  endfunction

  // every instruction and every refusal
  task automatic test_isa();
    max_cycles = 6000;
    load_all();

    for (int opcode = 4; opcode < 16; opcode++)
      core.raw(4'(opcode), core.range(0, REGISTERS - 1), core.range(0, REGISTERS - 1), core.range(0, REGISTERS - 1));
    for (int kind = 0; kind < 2; kind++) begin
      bit [3:0] opcode = kind ? OP_TMMA_T : OP_TMMA;
      for (int vd = 1; vd < 4; vd++) core.raw(opcode, vd + 8 * kind, 20, 21);
      core.raw(opcode, 31, 0, 1);
      for (int m = 0; m < 4; m++) begin
        core.raw(opcode, 8, 8 + m, 20);
        core.raw(opcode, 8, 20, 8 + m);
      end
      core.raw(opcode, 12, 13, 14);
      core.raw(opcode, 28, 31, 31);
    end

    // legal tile operations at the ends of the file and with va equal to vb
    core.tmma(28, 0, 27);
    core.tmma(0, 31, 31, 1);
    core.tmma(4, 3, 3);
    core.tmma(28, 27, 0, 1);
    core.tmma(24, 28, 23);
    core.tmma(8, 4, 4, 1);
    drain();
    check_registers();
    read_all_registers();
    test_register_fields();
  endtask

  // A word with each field as given, high bit included, and the refusal that each block must give.
  // The refusals are typed here rather than taken from the model, so that a fault in its decode shows.
  int field_words = 0;
  int field_refusals = 0;

  function automatic void field_word(bit [3:0] opcode, int vr, int va, int vb, bit refused32 = 0,
                                     bit refused64 = 0, int beat_delay = 0);
    request_t value = core.request(opcode, vr, va, vb, 1);
    bit expected = REGISTERS == 64 ? refused64 : refused32;
    value.beat_delay = beat_delay;
    if (refused(value.instr) != expected)
      fail($sformatf("%s with fields %0d, %0d, %0d: the model gives refusal %0d, the case %0d",
                     describe(value.instr), vr, va, vb, refused(value.instr), expected));
    field_words++;
    field_refusals += expected;
    core.push(value);
  endfunction

  function automatic void field_stores(int first, int last);
    for (int r = first; r <= last; r++) field_word(OP_STORE, r, 0, 0);
  endfunction

  // register numbers 31, 32 and 63, groups 28 and 60, bits 29:27 alone, and refusals over 64 registers;
  // on the 32-register block a field of 32 or more names the register 32 below
  task automatic test_register_fields();
    max_cycles += 6000;

    // ends of the file
    field_word(OP_LOAD, 31, 0, 0);
    field_word(OP_LOAD, 0, 0, 0);
    field_word(OP_LOAD, 32, 0, 0);
    field_word(OP_LOAD, 63, 0, 0);
    field_stores(31, 32);
    field_stores(63, 63);
    field_stores(0, 0);

    // groups 28 and 60, with operands in the other half
    field_word(OP_TMMA, 28, 8, 9);
    field_word(OP_TMMA_T, 60, 10, 11);
    field_word(OP_TMMA, 28, 62, 63, 1, 0);
    field_word(OP_TMMA_T, 60, 28, 29, 1, 0);
    field_word(OP_TMMA, 60, 61, 8, 1, 1);
    field_stores(28, 31);
    field_stores(60, 63);

    // bit 27, 28 or 29 alone on LOAD and STORE, where only bit 27 is part of a field in use
    field_word(OP_LOAD, 32 + 5, 1, 2);
    field_word(OP_LOAD, 6, 32 + 1, 2);
    field_word(OP_LOAD, 7, 1, 32 + 2);
    field_word(OP_STORE, 32 + 5, 3, 4);
    field_word(OP_STORE, 6, 32 + 3, 4);
    field_word(OP_STORE, 7, 3, 32 + 4);
    field_stores(5, 5);

    // each bit alone on TMMA and TMMA.T; a group member read through a high bit is refused on 32 registers only
    field_word(OP_TMMA, 4, 32 + 5, 20, 1, 0);
    field_word(OP_TMMA_T, 4, 32 + 5, 20, 1, 0);
    field_word(OP_TMMA, 8, 20, 32 + 9, 1, 0);
    field_word(OP_TMMA_T, 12, 21, 32 + 14, 1, 0);
    field_word(OP_TMMA, 32 + 4, 4, 22, 1, 0);
    field_word(OP_TMMA_T, 32 + 4, 20, 21);
    field_word(OP_TMMA, 32 + 8, 22, 23);
    field_word(OP_TMMA, 0, 32 + 21, 22);
    field_word(OP_TMMA_T, 0, 23, 32 + 24);
    field_stores(0, 15);
    field_stores(36, 43);

    // refusals over 64 registers: vd unaligned, va or vb in vd..vd+3 with high bits, unknown opcodes
    field_word(OP_TMMA, 32 + 1, 8, 9, 1, 1);
    field_word(OP_TMMA_T, 62, 8, 9, 1, 1);
    field_word(OP_TMMA, 32 + 4, 32 + 6, 8, 1, 1);
    field_word(OP_TMMA_T, 60, 8, 63, 1, 1);
    field_word(OP_TMMA, 44, 20, 32 + 15, 1, 1);
    field_word(OP_TMMA_T, 32 + 16, 32 + 16, 32 + 17, 1, 1);
    field_word(4'd4, 32 + 5, 32 + 13, 32 + 28, 1, 1);
    field_word(4'd9, 32 + 4, 8, 9, 1, 1);
    field_word(4'd15, 63, 63, 63, 1, 1);

    // hazards on upper registers: the scoreboard must hold a STORE or a LOAD behind v41, v48 and v37
    field_word(OP_LOAD, 41, 0, 0, 0, 0, 24);
    field_stores(41, 41);
    field_word(OP_TMMA, 60, 48, 49);
    field_word(OP_LOAD, 48, 0, 0);
    field_stores(60, 63);
    field_stores(48, 48);
    field_word(OP_LOAD, 5, 0, 0, 0, 0, 24);
    field_stores(37, 37);
    field_stores(5, 5);
    drain();

    $display("register fields: %0d words, %0d refused on %0d registers", field_words, field_refusals, REGISTERS);
    check_registers();
    read_all_registers();
  endtask

  `include "carry_boundary_case.svh"
  `include "adder_level2_case.svh"

  // tiles through a row-major memory image
  task automatic test_tiles();
    int cases = 16;
    bit [31:0] expected[16][16][16];
    bit [31:0] rises[64];
    bit [31:0] falls[64];
    max_cycles = 14000;

    for (int c = 0; c < cases; c++) begin
      int base = 1536 * c;
      for (int i = 0; i < tile_size; i++)
        for (int k = 0; k < tile_size; k++)
          memory[base + 16 * i + k] = c < TILE_CASES ? tile_case_a(c, i, k) : 8'(core.word());
      for (int n = 0; n < tile_size * tile_size; n++)
        memory[base + 256 + n] = c < TILE_CASES ? tile_case_b(c, n) : 8'(core.word());
      for (int i = 0; i < tile_size; i++)
        for (int j = 0; j < tile_size; j++) begin
          bit [31:0] value = c < TILE_CASES ? tile_case_c0(c, i, j) : core.word();
          for (int n = 0; n < 4; n++) memory[base + 512 + 64 * i + 4 * j + n] = value[8*n +: 8];
        end
    end

    // expected C straight from the image
    for (int c = 0; c < cases; c++) begin
      int base = 1536 * c;
      int b_base = c == cases - 1 ? base : base + 256;
      bit transposed = c < TILE_CASES ? tile_case_transposed(c) : c % 2 == 1;
      for (int i = 0; i < tile_size; i++)
        for (int j = 0; j < tile_size; j++) begin
          int mac_cell = 16 * (i / 4) + 4 * (i % 4) + j % 4;
          bit [31:0] sum;
          for (int n = 0; n < 4; n++) sum[8*n +: 8] = memory[base + 512 + 64 * i + 4 * j + n];
          for (int k = 0; k < tile_size; k++) begin
            int a = $signed(memory[base + 16 * i + k]);
            int b = $signed(transposed ? memory[b_base + 16 * j + k] : memory[b_base + 16 * k + j]);
            bit [31:0] previous = sum;
            sum += 32'(a * b);
            if (k > 0) begin
              rises[mac_cell] |= ~previous & sum;
              falls[mac_cell] |= previous & ~sum;
            end
          end
          expected[c][i][j] = sum;
        end
    end

    // C(i, j) accumulates in cell (i mod 4, j mod 4) of lane i div 4, so every bit of every
    // cell must rise and fall between two steps of some group
    for (int mac_cell = 0; mac_cell < 64; mac_cell++)
      if (rises[mac_cell] != '1 || falls[mac_cell] != '1)
        fail($sformatf("tile cases never raise accumulator bits %h or never lower bits %h of cell (%0d,%0d) in lane %0d",
                       ~rises[mac_cell], ~falls[mac_cell], (mac_cell / 4) % 4, mac_cell % 4, mac_cell / 16));

    // the derivative runs the group and the operands of some cases in its upper half
    for (int c = 0; c < cases; c++) begin
      int base = 1536 * c;
      int vd = 4 * (c % 4) + (REGISTERS == 64 && c % 2 == 1 ? 32 : 0);
      int va = 16 + 2 * (c % 8) + (REGISTERS == 64 && (c / 2) % 2 == 1 ? 32 : 0);
      int vb = c == cases - 1 ? va : va + 1;
      bit transposed = c < TILE_CASES ? tile_case_transposed(c) : c % 2 == 1;
      core.load_memory(va, base, -1);
      if (vb != va) core.load_memory(vb, base + 256, -1);
      for (int m = 0; m < 4; m++) core.load_memory(vd + m, base + 512, m);
      core.tmma(vd, va, vb, transposed);
      for (int m = 0; m < 4; m++) core.store_memory(vd + m, base + 512, m);
    end
    drain(12000);

    for (int c = 0; c < cases; c++) begin
      int base = 1536 * c;
      int wrong = 0;
      for (int i = 0; i < tile_size; i++)
        for (int j = 0; j < tile_size; j++) begin
          bit [31:0] seen;
          for (int n = 0; n < 4; n++) seen[8*n +: 8] = memory[base + 512 + 64 * i + 4 * j + n];
          if (seen !== expected[c][i][j]) begin
            if (wrong < 4)
              fail($sformatf("tile case %0d: C(%0d,%0d) is %h in memory, expected %h", c, i, j, seen, expected[c][i][j]));
            wrong++;
          end
          if (c < TILE_CASES && expected[c][i][j] !== tile_case_c(c, i, j))
            fail($sformatf("tile case %0d: bench expects %h at (%0d,%0d), the case gives %h",
                           c, expected[c][i][j], i, j, tile_case_c(c, i, j)));
        end
      if (wrong > 0) fail($sformatf("tile case %0d: %0d of 256 elements wrong", c, wrong));
    end
    for (int n = 0; n < TILE_SPOTS; n++) begin
      int base = 1536 * TILE_SPOT[n][0] + 512 + 64 * TILE_SPOT[n][1] + 4 * TILE_SPOT[n][2];
      bit [31:0] seen;
      for (int b = 0; b < 4; b++) seen[8*b +: 8] = memory[base + b];
      if (seen !== 32'(TILE_SPOT[n][3]))
        fail($sformatf("tile case %0d: C(%0d,%0d) is %h, typed value %h",
                       TILE_SPOT[n][0], TILE_SPOT[n][1], TILE_SPOT[n][2], seen, TILE_SPOT[n][3]));
    end

    carry_boundary_case();
    adder_level2_case();
  endtask

  task automatic settle(output int first);
    drain();
    wait_cycles(4);
    first = model.dispatched;
  endtask

  // an event of the last instruction queued since settle, counted from the edge that took the first
  task automatic time_from_idle(string name, int first, string event_name, int bound);
    int last;
    longint seen = -1;
    drain();
    last = model.dispatched - 1;
    case (event_name)
      "lsu_ld_ready": if (load_ready_edge.exists(last)) seen = load_ready_edge[last];
      "first load beat": if (load_first_beat_edge.exists(last)) seen = load_first_beat_edge[last];
      "lsu_st_valid": if (store_valid_edge.exists(last)) seen = store_valid_edge[last];
      default: if (lives[last].reported) seen = lives[last].ended;
    endcase
    if (last > first && lives[first + 1].taken != lives[first].taken + 1)
      fail($sformatf("%s: taken at edges %0d and %0d, not back to back", name, lives[first].taken, lives[first + 1].taken));
    if (seen < 0) fail($sformatf("%s: no %s seen", name, event_name));
    else begin
      int cycles = int'(seen - lives[first].taken);
      $display("issue timing, %s: %s %0d cycles after taken, bound %0d", name, event_name, cycles, bound);
      if (cycles > bound)
        fail($sformatf("%s: %s at edge %0d, %0d cycles after the edge %0d that took the first, bound %0d",
                       name, event_name, seen, cycles, lives[first].taken, bound));
    end
  endtask

  // Each bound sums the issue bound (3), the end of the TMMA's reads or writes (8 for va, 60 for vb,
  // 86 for the group) and the port bound (4 for lsu_ld_ready, 12 for lsu_st_valid, 8 for a report),
  // the way Dittany-VRF interface, Issue timing, sums them for a LOAD of va.
  task automatic test_issue_timing();
    int first;
    for (int n = 0; n < 2; n++) begin
      settle(first);
      core.load(20 + n);
      time_from_idle("LOAD alone", first, "lsu_ld_ready", 7);
      settle(first);
      core.store(20 + n);
      time_from_idle("STORE alone", first, "lsu_st_valid", 15);
      settle(first);
      core.refused();
      time_from_idle("refused alone", first, "report", 11);
      settle(first);
      core.tmma(4 * n, 16 + n, 21 + n, n);
      time_from_idle("TMMA alone", first, "report", 97);
    end

    for (int n = 0; n < 4; n++) begin
      settle(first);
      core.tmma(4 * n, 16 + n, 21 + n, n % 2);
      core.load(16 + n);
      time_from_idle("LOAD va behind TMMA", first, "first load beat", 15);
    end

    // the second TMMA runs in the other context, 64 cycles behind the first: 3 + 69 + 4
    for (int n = 0; n < 2; n++) begin
      settle(first);
      core.tmma(8 * n, 16 + n, 21 + n, n);
      core.tmma(4 + 8 * n, 18 + n, 23 + n, 1 - n);
      core.load(18 + n);
      time_from_idle("LOAD va behind a second TMMA", first, "first load beat", 76);
    end

    for (int n = 0; n < 2; n++) begin
      settle(first);
      core.tmma(8 * n, 17 + n, 22 + n, n);
      core.load(22 + n);
      time_from_idle("LOAD vb behind TMMA", first, "first load beat", 67);
      settle(first);
      core.tmma(4 + 8 * n, 19 + n, 19 + n, 1 - n);
      core.load(19 + n);
      time_from_idle("LOAD va behind TMMA with va = vb", first, "first load beat", 67);
      settle(first);
      core.tmma(8 * n, 16 + n, 24 + n, n);
      core.load(8 * n + 3 * n);
      time_from_idle("LOAD of the group behind TMMA", first, "first load beat", 93);
      settle(first);
      core.tmma(4 + 8 * n, 18 + n, 25 + n, 1 - n);
      core.store(4 + 8 * n + 2 - n);
      time_from_idle("STORE of the group behind TMMA", first, "lsu_st_valid", 101);
    end
  endtask

  // scoreboard rules
  task automatic test_hazards();
    longint taken_before;
    max_cycles = 14000;
    load_all();
    drain();
    test_issue_timing();

    // the older TMMA has finished with v12 while the younger still reads it
    core.tmma(0, 8, 12);
    core.tmma(4, 9, 12);
    core.load(12);
    core.store_range(0, 7);
    core.store(12);

    // same-group chain, then the group
    core.tmma(0, 16, 17);
    core.tmma(0, 18, 19);
    core.store_range(0, 3);

    // va equal to vb, then a load of it
    core.tmma(0, 5, 5, 1);
    core.load(5);
    core.store_range(0, 3);
    core.store(5);
    core.tmma(8, 6, 6);
    core.load(6);
    core.store_range(8, 11);
    core.store(6);
    drain();

    // read after write
    core.load(20, 0, 24);
    core.store(20);
    core.load(21, 0, 24);
    core.tmma(8, 21, 22);
    core.load(22, 0, 24);
    core.tmma(12, 20, 22, 1);
    core.tmma(4, 20, 21);
    core.store(6);
    core.tmma(4, 22, 23);
    core.tmma(8, 5, 20);
    core.tmma(4, 24, 25, 1);
    core.tmma(12, 20, 7);
    core.store_range(4, 15);
    drain();

    // write after read
    core.store(23, 0, 40);
    core.load(23);
    core.tmma(8, 24, 25);
    core.load(24);
    core.tmma(8, 26, 27);
    core.load(27);
    core.tmma(12, 4, 5);
    core.tmma(4, 26, 27);
    core.store(13, 0, 40);
    core.tmma(12, 28, 29);
    core.store_range(4, 15);
    core.store(23);
    core.store(24);
    core.store(27);
    drain();

    // write after write
    core.load(26, 0, 16);
    core.load(26);
    core.tmma(12, 20, 21);
    core.load(13);
    core.load(14, 0, 24);
    core.tmma(12, 20, 21, 1);
    core.store_range(12, 15);
    core.store(26);
    drain();

    // part of a group
    core.tmma(16, 0, 1);
    core.load(19);
    core.store(18);
    core.tmma(20, 17, 2);
    core.store_range(16, 23);
    drain();

    // same group, held by another conflict
    core.tmma(0, 8, 9);
    core.load(8);
    core.tmma(0, 8, 10);
    core.store_range(0, 3);
    core.store(8);

    // each reads the group of the other
    core.tmma(0, 4, 5);
    core.tmma(4, 0, 1, 1);
    core.store_range(0, 7);

    // three on one group
    core.tmma(8, 16, 17);
    core.tmma(8, 18, 19, 1);
    core.tmma(8, 20, 20);
    core.store_range(8, 11);

    // independent groups side by side
    core.tmma(0, 16, 17);
    core.tmma(4, 18, 19, 1);
    core.tmma(8, 20, 21);
    core.tmma(12, 22, 23, 1);
    core.load(24);
    core.store(25);
    core.load(26);
    core.store(27);
    core.store_range(0, 15);
    drain();

    // a full dispatch queue behind a LOAD whose beats are held
    taken_before = taken_count;
    core.load(30, 0, 150);
    for (int n = 0; n < 4; n++) core.store(30);
    core.tmma(0, 16, 17);
    wait_cycles(60);
    axi_read(ADDR_STATUS);
    wait_cycles(40);
    if (taken_count - taken_before != 5)
      fail($sformatf("%0d instructions taken behind a held LOAD, expected 5 (the LOAD and a full queue)",
                     taken_count - taken_before));
    drain();
    free_entry_case();
    check_registers();
  endtask

  // three STOREs queued behind one whose beats are held, so one entry stays free, then a fourth that
  // fills the queue
  task automatic free_entry_case();
    int first;
    int low = 0;
    int high = 0;
    longint offered_at;
    settle(first);
    store_stall_percent = 100;
    for (int r = 1; r <= 4; r++) core.store(r);
    wait_offered();
    while (!store_valid_edge.exists(first)) @(tick);
    for (int n = 0; n < 24; n++) begin
      @(tick);
      if (disp_ready !== 1'b1) low++;
    end
    if (low > 0) fail($sformatf("disp_ready low in %0d of 24 cycles with one queue entry free behind a held STORE", low));

    offered_at = cycle + 1;
    core.store(5);
    wait_offered();
    if (lives[first + 4].taken != offered_at + 1)
      fail($sformatf("STORE offered with one queue entry free from edge %0d taken at edge %0d", offered_at,
                     lives[first + 4].taken));
    for (int n = 0; n < 24; n++) begin
      @(tick);
      if (disp_ready !== 1'b0) high++;
    end
    if (high > 0) fail($sformatf("disp_ready high in %0d of 24 cycles with a full queue behind a held STORE", high));
    $display("free entry: disp_ready low in %0d of 24 cycles with one entry free, high in %0d of 24 with none", low, high);
    store_stall_percent = 0;
    drain();
  endtask

  // loads and stores beside running TMMAs
  task automatic test_phases();
    max_cycles = 8000;
    load_all();
    drain();
    for (int step = 0; step < 24; step++) begin
      load_gap_percent = step % 3 == 1 ? 30 : 0;
      store_stall_percent = step % 4 == 3 ? 40 : 0;
      core.tmma(4 * (step % 2), 8 + 2 * (step % 4), 9 + 2 * (step % 4), step % 3 == 2);
      core.load(16 + step % 8, (step * 5) % 64);
      core.store(24 + step % 8);
      if (step % 5 == 4) core.load(16 + (step + 3) % 8);
      wait_offered();
    end
    drain();
    quiet_knobs();
    second_tmma_case(0);
    second_tmma_case(1);
    third_tmma_case();
    grouped_stream();
    check_registers();
  endtask

  // A second TMMA issues into the free context while the first runs, so the LOAD and the STORE behind
  // it issue at once and the queue takes four more instructions at once. With no waits each instruction
  // issues one edge after the one ahead of it, and the first by D + 3, so instruction k of the burst
  // issues by D + 3 + k. The LOAD (k = 2) then takes its first beat within 4 more cycles and the STORE
  // (k = 3) raises lsu_st_valid within 12.
  task automatic second_tmma_case(bit same_group);
    int first;
    int beat_cycles;
    int valid_cycles;
    int stores[4] = '{23, 30, 19, 31};
    settle(first);
    if (same_group) begin
      core.tmma(0, 26, 13);
      core.tmma(0, 13, 26, 1);
    end else begin
      core.tmma(0, 26, 13, 1);
      core.tmma(4, 13, 26);
    end
    core.load(16);
    core.store(27);
    foreach (stores[n]) core.store(stores[n]);
    drain();

    for (int n = 1; n < 8; n++)
      if (lives[first + n].taken != lives[first].taken + n)
        fail($sformatf("second TMMA, %s: instruction %0d taken at edge %0d, %0d edges after the first, not back to back",
                       same_group ? "same group" : "two groups", n, lives[first + n].taken,
                       lives[first + n].taken - lives[first].taken));
    beat_cycles = int'(load_first_beat_edge[first + 2] - lives[first + 2].taken);
    valid_cycles = int'(store_valid_edge[first + 3] - lives[first + 3].taken);
    $display("second TMMA, %s: first load beat %0d cycles after the LOAD was taken, bound 7; lsu_st_valid %0d after the STORE, bound 14",
             same_group ? "same group" : "two groups", beat_cycles, valid_cycles);
    if (beat_cycles > 7)
      fail($sformatf("second TMMA, %s: first beat of the LOAD behind it taken %0d cycles after the LOAD, bound 7",
                     same_group ? "same group" : "two groups", beat_cycles));
    if (valid_cycles > 14)
      fail($sformatf("second TMMA, %s: lsu_st_valid of the STORE behind it %0d cycles after the STORE, bound 14",
                     same_group ? "same group" : "two groups", valid_cycles));
  endtask

  // A third TMMA issues once the first one's slot is free, which is at its finish and so no later than
  // its report. The LOAD behind it issues an edge later and takes its first beat within 4 more cycles.
  task automatic third_tmma_case();
    int first;
    int beat_cycles;
    settle(first);
    core.tmma(0, 16, 17);
    core.tmma(4, 18, 19, 1);
    core.tmma(8, 20, 21);
    core.load(24);
    drain();
    beat_cycles = int'(load_first_beat_edge[first + 3] - lives[first].ended);
    $display("third TMMA: first beat of the LOAD behind it %0d cycles after the first TMMA was reported, bound 6", beat_cycles);
    if (beat_cycles > 6)
      fail($sformatf("third TMMA: first beat of the LOAD behind it taken %0d cycles after the first TMMA was reported, bound 6",
                     beat_cycles));
  endtask

  // TMMA, TMMA, LOAD, LOAD, LOAD, LOAD, six times, with no conflict between them. The first TMMA starts
  // by D + 3 and each next one 64 cycles after the one before, and the last finishes within 86 cycles
  // of its start and is reported within 8 more.
  task automatic grouped_stream();
    int tiles = 12;
    int first;
    int span;
    int bound = 3 + 64 * (tiles - 1) + 86 + 8;
    longint reports[$];
    settle(first);
    for (int k = 0; k < tiles; k++) begin
      core.tmma(4 * (k % 4), 16 + 2 * (k % 4), 17 + 2 * (k % 4), k % 3 == 2);
      if (k % 2 == 1)
        for (int n = 0; n < 4; n++) core.load(24 + (2 * k + n) % 8);
    end
    drain();
    for (int order = first; order < model.dispatched; order++)
      if (lives[order].reported && (order - first) % 6 < 2) reports.push_back(lives[order].ended);
    if (reports.size() != tiles) begin
      fail($sformatf("grouped stream: %0d of %0d TMMA reported", reports.size(), tiles));
      return;
    end
    span = int'(reports[tiles - 1] - lives[first].taken);
    $display("grouped stream: %0d TMMA reported %0d cycles after the first was taken, bound %0d; reports %0.2f cycles apart",
             tiles, span, bound, real'(reports[tiles - 1] - reports[0]) / real'(tiles - 1));
    if (span > bound)
      fail($sformatf("grouped stream: last of %0d TMMA reported %0d cycles after the first was taken, bound %0d at 64 cycles a TMMA",
                     tiles, span, bound));
  endtask

  // lags from taken or last beat to report, each measured alone
  int load_lag;
  int store_lag;
  int refused_lag;
  int tmma_lag;

  task automatic measure_lags();
    int last;
    drain();
    core.load(20);
    drain();
    last = model.dispatched - 1;
    load_lag = int'(lives[last].ended - load_done_edge[last]);
    core.store(21);
    drain();
    last = model.dispatched - 1;
    store_lag = int'(lives[last].ended - store_done_edge[last]);
    core.refused();
    drain();
    last = model.dispatched - 1;
    refused_lag = int'(lives[last].ended - lives[last].taken);
    core.tmma(8, 12, 13);
    drain();
    last = model.dispatched - 1;
    tmma_lag = int'(lives[last].ended - lives[last].taken);
    $display("alone: LOAD reported %0d cycles after its last beat, STORE %0d, refused %0d and TMMA %0d after taken",
             load_lag, store_lag, refused_lag, tmma_lag);
  endtask

  // a LOAD, a STORE and a refused word aimed at the finish of a TMMA; returns that edge
  task automatic aim_meeting(int round, output longint finish);
    request_t request;
    int skew_load = round < 4 ? 0 : round % 3 - 1;
    int skew_store = round < 4 ? 0 : (round / 3) % 3 - 1;
    int skew_refused = round < 4 ? round % 2 : round % 2 - 1;
    @(tick);
    finish = cycle + 2 + tmma_lag - store_lag;
    core.tmma(8, 12 + 2 * (round % 2), 13 + 2 * (round % 2), round % 2);
    request = core.request(OP_LOAD, 22 + round % 4, 0, 0);
    request.last_beat_edge = int'(finish - (load_lag - store_lag) + skew_load);
    core.push(request);
    request = core.request(OP_STORE, 26 + round % 4, 0, 0);
    request.last_beat_edge = int'(finish + skew_store);
    core.push(request);
    core.raw(4'hF, 0, 0, 0, int'(finish - (refused_lag - store_lag) + skew_refused - (cycle + 5)));
  endtask

  // completions that meet
  task automatic test_completions();
    int meetings = 0;
    max_cycles = 9000;
    load_all();
    drain();

    // refused words back to back, alone and among other work
    for (int n = 0; n < 24; n++) core.refused();
    drain();
    core.tmma(0, 8, 9);
    core.tmma(4, 10, 11, 1);
    core.load(16);
    core.store(17);
    for (int n = 0; n < 10; n++) core.refused();
    core.load(18);
    core.refused();
    core.store(19);
    core.refused();
    drain();

    measure_lags();
    for (int round = 0; round < 12; round++) begin
      int first = model.dispatched;
      int spread = 0;
      longint finish;
      aim_meeting(round, finish);
      drain();
      for (int a = first; a < first + 3; a++)
        for (int b = first; b < first + 3; b++)
          if (lives[a].ended - lives[b].ended > spread) spread = int'(lives[a].ended - lives[b].ended);
      if (spread <= 3) meetings++;
    end
    $display("%0d of 12 rounds reported TMMA, LOAD and STORE within 4 cycles", meetings);
    if (meetings == 0) fail("no round made a TMMA, a LOAD and a STORE finish together");
    check_registers(8, REGISTERS - 1);
  endtask

  // control registers and counters
  task automatic test_counters();
    bit [11:0] unwritable[$] = '{ADDR_VREG_COUNT, 12'h024, 12'h028, 12'h0FC, 12'h400, 12'hFFC};
    max_cycles = 12000;
    read_all_registers();
    foreach (unwritable[n]) axi_read(unwritable[n]);

    // writes to read-only and unlisted addresses change nothing
    axi_write(ADDR_ID, core.word());
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDR_TMMA_COUNT, core.word());
    axi_write(ADDR_STALL_COUNT, core.word());
    foreach (unwritable[n]) axi_write(unwritable[n], core.word());
    axi_drain();
    read_all_registers();
    foreach (unwritable[n]) axi_read(unwritable[n]);

    // CTRL keeps bit 0 alone, strobes are ignored, address and data may come apart
    axi_write(ADDR_CTRL, 32'h0, 4'h0);
    axi_read(ADDR_CTRL);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF, 2);
    axi_read(ADDR_CTRL);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'h1, -3);
    axi_read(ADDR_CTRL);
    axi_drain();

    // a write and a read of CTRL together, at several offsets
    for (int gap = 0; gap < 4; gap++) begin
      axi_write(ADDR_CTRL, 32'h0);
      axi_read(ADDR_CTRL, gap);
      axi_drain();
      axi_write(ADDR_CTRL, 32'h1);
      axi_read(ADDR_CTRL, gap);
      axi_drain();
    end

    if (same_edge_ctrl == 0) fail("no write and read of CTRL were taken at the same edge");

    // back-to-back completions while the counters are read
    poll_everything();
    load_all(0, 23);
    for (int n = 0; n < 30; n++) core.refused();
    core.tmma(0, 16, 17);
    core.tmma(4, 18, 19, 1);
    for (int n = 0; n < 8; n++) core.store(24 + n);
    for (int n = 0; n < 12; n++) core.refused();
    drain();

    // COUNT_EN cleared and set again under traffic
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 12; n++) core.random_instruction();
      for (int n = 0; n < 10; n++) core.refused();
      wait_cycles(20 + 17 * round);
      axi_write(ADDR_CTRL, 32'h0, 4'hF, round - 1);
      wait_cycles(30 + 11 * round);
      axi_write(ADDR_CTRL, 32'h1);
      drain();
    end
    axi_drain();

    // stall cycles: none without a conflict
    axi_poll = 0;
    axi_drain();
    pulse_rst();
    no_conflicts = 1;
    wait_cycles(8);
    load_all(0, 11);
    core.load(20);
    core.load(21);
    core.store(22);
    core.refused();
    core.tmma(16, 12, 13);
    core.tmma(24, 14, 15, 1);
    core.store(4);
    drain();

    // v52 shares its low five bits with v20, which a LOAD holds for 60 cycles, and is no conflict
    if (REGISTERS == 64) begin
      core.load(20, 0, 60);
      core.store(52);
      core.tmma(48, 52, 53, 1);
      drain();
    end
    wait_cycles(8);
    axi_read(ADDR_STALL_COUNT);
    axi_drain();
    no_conflicts = 0;

    // a STORE held behind a LOAD of its register
    core.load(6, 0, 60);
    core.store(6);
    drain();
    counters.low[COUNT_STALL] += 40;
    wait_cycles(8);
    axi_read(ADDR_STALL_COUNT);
    axi_drain();

    // with COUNT_EN clear nothing counts
    axi_write(ADDR_CTRL, 32'h0);
    axi_drain();
    wait_cycles(4);
    core.load(6, 0, 60);
    core.store(6);
    core.refused();
    drain();
    wait_cycles(8);
    read_all_registers();

    // rst_n alone: counters clear, CTRL and the AXI port carry on
    poll_everything();
    for (int n = 0; n < 16; n++) core.random_instruction();
    wait_cycles(40);
    pulse_rst();
    dispatch_queue.delete();
    wait_cycles(30);
    axi_write(ADDR_CTRL, 32'h1);
    load_all(0, 3);
    core.refused();
    drain();

    // axi_rst_n alone: counting goes on, CTRL returns to 1
    axi_write(ADDR_CTRL, 32'h0);
    for (int n = 0; n < 16; n++) core.random_instruction();
    for (int n = 0; n < 8; n++) core.refused();
    wait_cycles(40);
    pulse_axi_rst();
    wait_cycles(30);
    drain();
    axi_poll = 0;
    axi_drain();
    read_all_registers();

    // VREG_COUNT seen through the full 12-bit address alone
    axi_read(ADDR_VREG_COUNT);
    for (int page = 1; page < 4; page++) axi_read(12'(1024 * page) | ADDR_VREG_COUNT);
    axi_read(ADDR_ID);
    axi_drain();
  endtask

  // one refused word of each kind: opcodes 4 to 15, then TMMA and TMMA.T with vd
  // unaligned, with va in the group and with vb in the group
  function automatic void refuse_kind(int kind);
    int group = 4 * core.range(0, GROUPS - 1);
    int other = (group + 4 * core.range(1, GROUPS - 1)) % REGISTERS;
    bit [3:0] opcode = kind % 2 ? OP_TMMA_T : OP_TMMA;
    if (kind < 12)
      core.raw(4'(kind + 4), core.range(0, REGISTERS - 1), core.range(0, REGISTERS - 1), core.range(0, REGISTERS - 1));
    else case ((kind - 12) / 2)
      0: core.raw(opcode, group + core.range(1, 3), other, other + 1);
      1: core.raw(opcode, group, group + core.range(0, 3), other);
      default: core.raw(opcode, group, other, group + core.range(0, 3));
    endcase
  endfunction

  // a refused word aimed offset edges after the edge that takes a write of data to STATUS,
  // and a read of STATUS read_offset edges after that edge; returns the offset seen
  task automatic meet_status_write(int offset, int read_offset, bit [31:0] data, output int seen);
    longint write_at;
    do @(tick); while (axi_clk !== 1'b1);

    // Queued at the tick of axi_clk edge N, a write is taken at edge N + 6 and a read at
    // N + 4. A word queued at a tick is taken two edges later.
    write_at = cycle + 16;
    fork
      begin
        while (cycle < write_at) @(tick);
        axi_write(ADDR_STATUS, data);
      end
      begin
        while (cycle < write_at + 2 + read_offset) @(tick);
        axi_read(ADDR_STATUS);
      end
      begin
        while (cycle < write_at + 4 + offset - refused_lag) @(tick);
        core.refused();
      end
    join
    drain();
    axi_drain();
    seen = int'(lives[model.dispatched - 1].ended - status_write_edge);
    axi_read(ADDR_STATUS);
    axi_drain();
  endtask

  // STATUS.ERROR and the new ID
  task automatic test_status();
    bit [11:0] others[$] = '{ADDR_ID, ADDR_CTRL, ADDR_VREG_COUNT, ADDR_ERROR_COUNT, 12'h408, 12'h808, 12'hC08};
    bit [31:0] keeping[$] = '{32'h0, 32'hFFFF_FFFD, 32'h1, 32'h8000_0000};
    int meetings[int];
    max_cycles = 14000;
    read_all_registers();
    load_all(0, 16);
    drain();

    // legal instructions leave it clear, and every kind of refusal sets it, whatever COUNT_EN
    for (int enable = 0; enable < 2; enable++) begin
      axi_write(ADDR_CTRL, 32'(enable));
      axi_drain();
      core.load(16);
      core.store(16);
      core.tmma(0, 8, 9);
      core.tmma(4, 10, 10, 1);
      drain();
      axi_read(ADDR_STATUS);
      axi_drain();
      for (int kind = 0; kind < 18; kind++) begin
        refuse_kind(kind);
        drain();
        axi_read(ADDR_STATUS);
        axi_read(ADDR_ERROR_COUNT);
        axi_drain();
        axi_write(ADDR_STATUS, 32'h2);
        axi_drain();
        axi_read(ADDR_STATUS);
        axi_drain();
      end
    end

    // writes without bit 1, and writes of bit 1 to other addresses, leave it set
    core.refused();
    drain();
    foreach (keeping[n]) begin
      axi_write(ADDR_STATUS, keeping[n], 4'(core.word()));
      axi_drain();
      axi_read(ADDR_STATUS);
      axi_drain();
    end
    foreach (others[n]) begin
      axi_write(others[n], others[n] == ADDR_CTRL ? 32'h3 : 32'h2);
      axi_drain();
      axi_read(ADDR_STATUS);
      axi_read(others[n]);
      axi_drain();
    end

    // a one in bit 1 clears it, whatever the strobes and however address and data come
    for (int n = 0; n < 3; n++) begin
      if (n > 0) begin
        core.refused();
        drain();
      end
      axi_write(ADDR_STATUS, n == 1 ? 32'hFFFF_FFFF : 32'h2, n == 0 ? 4'h0 : 4'h1, 2 * n - 2);
      axi_drain();
      axi_read(ADDR_STATUS);
      axi_drain();
    end
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_drain();
    read_all_registers();

    // BUSY ignores writes, in flight and idle
    core.tmma(0, 8, 9);
    wait_cycles(12);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_read(ADDR_STATUS, 2);
    axi_drain();
    drain();
    wait_cycles(8);
    axi_write(ADDR_STATUS, 32'h1);
    axi_read(ADDR_STATUS, 2);
    axi_drain();

    // a write and a read of STATUS together, at several offsets
    for (int gap = 0; gap < 4; gap++) begin
      core.refused();
      drain();
      axi_write(ADDR_STATUS, 32'h2);
      axi_read(ADDR_STATUS, gap);
      axi_drain();
      axi_read(ADDR_STATUS);
      axi_drain();
    end
    if (same_edge_status == 0) fail("no write and read of STATUS were taken at the same edge");

    // a refused word reported around the edge that takes a clearing write, from either value
    core.refused();
    drain();
    refused_lag = int'(lives[model.dispatched - 1].ended - lives[model.dispatched - 1].taken);
    for (int start = 0; start < 2; start++)
      for (int offset = -4; offset <= 4; offset++)
        for (int read_offset = -2; read_offset <= 2; read_offset += 2) begin
          int seen;
          if (start == 0) axi_write(ADDR_STATUS, 32'h2);
          else core.refused();
          drain();
          axi_drain();
          meet_status_write(offset, read_offset, 32'h2, seen);
          meetings[seen] = meetings.exists(seen) ? meetings[seen] + 1 : 1;
        end
    for (int offset = -1; offset <= 1; offset++) begin
      int seen;
      axi_write(ADDR_STATUS, 32'h2);
      axi_drain();
      meet_status_write(offset, 0, 32'hFFFF_FFFD, seen);
    end
    $display("refused words reported at the edge before, at and after a clearing write: %0d, %0d, %0d",
             meetings.exists(-1) ? meetings[-1] : 0, meetings.exists(0) ? meetings[0] : 0,
             meetings.exists(1) ? meetings[1] : 0);
    $display("reads of STATUS taken at an edge that sets ERROR: %0d", reads_at_set);
    for (int offset = -1; offset <= 1; offset++)
      if (!meetings.exists(offset))
        fail($sformatf("no refused word reported %0d edges from the edge that took a clearing write", offset));
    if (reads_at_set == 0) fail("no read of STATUS was taken at an edge that set ERROR");

    // rst_n clears it at A + 1, with reads of STATUS across that edge
    for (int delay = 0; delay < 6; delay++) begin
      core.refused();
      drain();
      @(tick);
      axi_read(ADDR_STATUS);
      axi_read(ADDR_STATUS);
      rst_after(delay + 3);
      axi_drain();
      axi_read(ADDR_STATUS);
      axi_drain();
    end

    // axi_rst_n leaves it set or clear, and a refusal during axi_rst_n sets it
    core.refused();
    drain();
    pulse_axi_rst();
    axi_read(ADDR_STATUS);
    axi_drain();
    axi_write(ADDR_STATUS, 32'h2);
    axi_drain();
    pulse_axi_rst();
    axi_read(ADDR_STATUS);
    axi_drain();
    fork
      pulse_axi_rst(8);
      begin
        wait_cycles(4);
        core.refused();
        drain();
      end
    join
    axi_read(ADDR_STATUS);
    axi_drain();

    // a clearing write taken around edge A of axi_rst_n
    for (int delay = 0; delay < 10; delay++) begin
      core.refused();
      drain();
      @(tick);
      axi_write(ADDR_STATUS, 32'h2, 4'hF, delay % 3 - 1);
      axi_read(ADDR_STATUS);
      axi_rst_after(delay);
      axi_read(ADDR_STATUS);
      axi_drain();
    end

    // random traffic and random words written to STATUS, with STATUS polled
    poll_addresses = '{ADDR_STATUS, ADDR_ERROR_COUNT, ADDR_ID};
    axi_poll = 1;
    random_knobs(1);
    for (int n = 0; n < 80; n++) begin
      core.random_instruction();
      if (core.range(0, 2) == 0)
        axi_write(ADDR_STATUS, core.word(), 4'(core.word()), core.range(-2, 2), core.range(0, 6));
      while (dispatch_queue.size() > 4 || write_queue.size() > 2) @(tick);
    end
    drain();
    quiet_knobs();
    axi_poll = 0;
    axi_drain();
    read_all_registers();
  endtask

  // an rst_n whose edge A is offset edges after the edge at which request is taken
  task automatic sweep_dispatch(int offset, request_t request);
    longint base;
    @(tick);
    base = cycle;
    fork
      begin
        while (cycle < base + (offset > 0 ? offset : 0)) @(tick);
        pulse_rst();
      end
      begin
        while (cycle < base + (offset < 0 ? -offset : 0)) @(tick);
        core.push(request);
      end
    join
  endtask

  // an rst_n whose edge A falls delay edges after now
  task automatic rst_after(int delay);
    longint base = cycle;
    while (cycle < base + delay - 2) @(tick);
    pulse_rst();
  endtask

  task automatic axi_rst_after(int delay, int length = 4);
    longint base = cycle;
    while (cycle < base + delay) @(tick);
    pulse_axi_rst(length);
  endtask

  // each reset in each cycle of every kind of transfer
  task automatic test_reset_sweep();
    max_cycles = 14000;
    poll_addresses = '{ADDR_LOAD_COUNT, ADDR_STORE_COUNT, ADDR_TMMA_COUNT, ADDR_ERROR_COUNT, ADDR_STATUS};
    load_all();
    drain();

    // dispatch
    for (int offset = -2; offset <= 3; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        request_t request;
        case (kind)
          0: request = core.request(OP_LOAD, 20, 0, 0);
          1: request = core.request(OP_STORE, 21, 0, 0);
          2: request = core.request(OP_TMMA, 0, 16, 17);
          default: request = core.request(4'hE, 0, 0, 0);
        endcase
        sweep_dispatch(offset, request);
        core.load(20);
        if (kind == 2) load_all(0, 3);
        core.store(21);
        drain();
      end
    end

    // load beats
    for (int delay = 0; delay < 20; delay++) begin
      @(tick);
      load_gap_percent = delay % 2 ? 25 : 0;
      core.load(22);
      rst_after(delay + 2);
      core.load(22);
      core.store(22);
      drain();
    end
    load_gap_percent = 0;

    // store beats
    for (int delay = 0; delay < 20; delay++) begin
      @(tick);
      store_stall_percent = delay % 2 ? 25 : 0;
      core.store(24);
      rst_after(delay + 2);
      core.store(24);
      drain();
    end
    store_stall_percent = 0;

    // a TMMA in each phase, then a TMMA first after the reset
    for (int delay = 0; delay < 80; delay += 9) begin
      @(tick);
      core.tmma(4, 16, 17, delay % 2);
      rst_after(delay + 2);
      core.tmma(8, 18, 19, delay % 3 == 0);
      drain();
    end

    // completions queued at once
    measure_lags();
    for (int delay = -1; delay < 5; delay++) begin
      longint finish;
      aim_meeting(delay + 2, finish);
      while (cycle < finish + delay - 2) @(tick);
      pulse_rst();
      drain();
      load_all(8, 11);
      core.load(22 + (delay + 2) % 4);
      drain();
    end

    // AXI write and read
    for (int delay = 0; delay < 12; delay++) begin
      @(tick);
      axi_write(ADDR_CTRL, 32'h0, 4'hF, delay % 3 - 1);
      axi_read(delay % 2 ? ADDR_STATUS : ADDR_CTRL);
      axi_rst_after(delay);
      axi_read(ADDR_CTRL);
      axi_read(ADDR_ID);
      axi_drain();
    end

    // counter read across rst_n
    for (int delay = 0; delay < 8; delay++) begin
      load_all(0, 1);
      drain();
      @(tick);
      axi_read(ADDR_LOAD_COUNT);
      axi_read(ADDR_LOAD_COUNT);
      rst_after(delay + 3);
      axi_drain();
      axi_read(ADDR_LOAD_COUNT);
      axi_drain();
    end

    // COUNT_EN across axi_rst_n, with completions streaming
    for (int delay = 0; delay < 8; delay++) begin
      for (int n = 0; n < 12; n++) core.refused();
      wait_cycles(4);
      axi_write(ADDR_CTRL, 32'h0);
      axi_rst_after(delay);
      drain();
      axi_read(ADDR_ERROR_COUNT);
      axi_read(ADDR_CTRL);
      axi_drain();
      axi_write(ADDR_CTRL, 32'h1);
      axi_drain();
    end

    // both together, at a few offsets, with traffic
    axi_poll = 1;
    for (int skew = -3; skew <= 3; skew++) begin
      for (int n = 0; n < 6; n++) core.random_instruction();
      wait_cycles(15);
      if (skew == 0) pulse_both();
      else fork
        rst_after(skew > 0 ? 3 : 3 - skew);
        axi_rst_after(skew > 0 ? skew : 0);
      join
      drain();
    end
    axi_poll = 0;
    axi_drain();
    check_registers();

    $display("transfers at edge A of a reset: dispatch %0d, load beat %0d, store beat %0d,",
             hits_dispatch, hits_load, hits_store);
    $display("  AXI write %0d, AXI read %0d, AXI response %0d, counter read %0d, CTRL write %0d",
             hits_write, hits_read, hits_response, hits_counter_read, hits_ctrl_write);
    if (hits_dispatch == 0 || hits_load == 0 || hits_store == 0 || hits_write == 0 || hits_read == 0 ||
        hits_response == 0 || hits_counter_read == 0 || hits_ctrl_write == 0)
      fail("a kind of transfer never met edge A of a reset");
  endtask

  // resets in the middle of traffic, then a STORE or a TMMA first after an idle gap
  task automatic test_reset_traffic();
    max_cycles = 12000;
    load_all();
    drain();
    poll_everything();
    for (int round = 0; round < 8; round++) begin
      int kind = round % 3;
      random_knobs(round % 2);
      for (int n = 0; n < 24; n++) core.random_instruction();
      wait_cycles(core.range(20, 120));
      dispatch_hold = 1;
      case (kind)
        0: pulse_rst(round < 3 ? 8 : core.range(9, 20));
        1: pulse_axi_rst(round < 3 ? 4 : core.range(5, 8));
        default: pulse_both(8 + core.range(0, 3), 4 + core.range(0, 2));
      endcase
      if (kind == 1) begin
        dispatch_hold = 0;
        drain();
        continue;
      end
      dispatch_queue.delete();
      quiet_knobs();
      wait_cycles(core.range(10, 60));
      dispatch_hold = 0;
      if (round % 2 == 0) begin
        int r = core.range(0, REGISTERS - 1);
        for (int n = 0; n < REGISTERS && !model.known[r]; n++) r = (r + 1) % REGISTERS;
        core.store(r);
      end else begin
        int vd = -1;
        for (int g = 0; g < REGISTERS && vd < 0; g += 4)
          if (model.known[g] && model.known[g + 1] && model.known[g + 2] && model.known[g + 3]) vd = g;
        if (vd < 0) core.store(0);
        else begin
          int va = (vd + 4 + core.range(0, REGISTERS - 5)) % REGISTERS;
          for (int n = 0; n < REGISTERS && (!model.known[va] || in_group(vd, va)); n++) va = (va + 1) % REGISTERS;
          core.tmma(vd, va, va, round % 4 == 1);
          core.store_range(vd, vd + 3);
        end
      end
      drain();
      load_all();
      drain();
    end
    axi_poll = 0;
    axi_drain();
    check_registers();
  endtask

  `include "reset_edge_cases.svh"

  int edge_hits = 0;

  function automatic string output_name(int index);
    case (index)
      0: return "disp_ready";
      1: return "lsu_ld_ready";
      2: return "lsu_st_valid";
      3: return "cmpl_valid";
      4: return "s_axi_awready";
      5: return "s_axi_wready";
      6: return "s_axi_arready";
      7: return "s_axi_bvalid";
      default: return "s_axi_rvalid";
    endcase
  endfunction

  function automatic void edge_stimulus(int stimulus);
    case (stimulus)
      STIMULUS_QUEUE_FULL: begin
        core.load(20, 0, 40);
        for (int n = 0; n < 4; n++) core.store(20);
        core.store(21);
      end
      STIMULUS_LOAD: core.load(22);
      STIMULUS_STORE: core.store(23);
      STIMULUS_REFUSED: core.raw(4'hE, 0, 0, 0);
      STIMULUS_LOAD_REPORT: core.load(24);
      STIMULUS_WRITE_ADDRESS_FIRST, STIMULUS_WRITE_DATA_FIRST, STIMULUS_WRITE: begin
        core.raw(4'hE, 0, 0, 0);
        axi_write(ADDR_STATUS, 32'h2, 4'hF,
                  stimulus == STIMULUS_WRITE ? 0 : stimulus == STIMULUS_WRITE_ADDRESS_FIRST ? 2 : -2, 12);
      end
      STIMULUS_READ_BEHIND_READ: begin
        axi_read(ADDR_ID);
        axi_read(ADDR_STATUS);
      end
      default: axi_read(ADDR_STATUS);
    endcase
  endfunction

  // both resets, then the stimulus from an edge of the given axi_clk phase, traced from that edge
  task automatic edge_start(int row, bit phase, output longint start);
    pulse_both();
    wait_cycles(12);
    do @(tick); while ((axi_clk === 1'b1) != phase);
    start = cycle;
    trace.delete();
    watched_samples.delete();
    watched_output = RESET_EDGE_CASE[row][0];
    trace_start = start;
    tracing = 1;
    edge_stimulus(RESET_EDGE_CASE[row][1]);
  endtask

  // relative to the start, from which axi_clk edges are the even edges in phase 1
  function automatic bit axi_edge(longint relative, bit phase);
    return (relative % 2 == 0) == phase;
  endfunction

  function automatic longint first_rise();
    longint step = watched_output < 4 ? 1 : 2;
    foreach (watched_samples[e])
      if (e > 0 && watched_samples[e] && watched_samples.exists(e - step) && !watched_samples[e - step]) return e;
    return -1;
  endfunction

  function automatic void trace_until(ref transfer_t from[$], input longint last, ref transfer_t to[$]);
    to.delete();
    foreach (from[n]) if (from[n].edge_taken <= last) to.push_back(from[n]);
  endfunction

  // the stimulus once without a reset to find the rise, and again with edge A placed on it
  task automatic reset_edge_case(int row);
    int output_index = RESET_EDGE_CASE[row][0];
    int resets = RESET_EDGE_CASE[row][2];
    int placement = RESET_EDGE_CASE[row][3];
    bit [11:0] first_read = 12'(RESET_EDGE_CASE[row][4]);
    bit clk_output = output_index < 4;
    bit phase = 0;
    longint start = 0;
    longint rise = -1;
    longint clk_a = -1;
    longint axi_a = -1;
    bit clk_landed = 0;
    bit axi_landed = 0;
    bit opens_axi = resets == RESET_CLK && clk_output;
    longint read_edge = -1;
    transfer_t probe[$];
    transfer_t before_probe[$];
    transfer_t before_reset[$];
    bit matched;
    bit low_before;
    bit high_at;
    longint own_edge;
    bit hit;
    int late = 0;
    string clk_place = "none";
    string axi_place = "none";
    string verdict;
    bit [11:0] reads[$] = '{ADDR_STATUS, ADDR_TMMA_COUNT, ADDR_LOAD_COUNT, ADDR_STORE_COUNT, ADDR_ERROR_COUNT,
                           ADDR_STALL_COUNT};

    // without the reset, from the phase that puts the rise where the case asks
    for (int tries = 0; tries < 2 && rise < 0; tries++) begin
      phase = tries;
      edge_start(row, phase, start);
      wait_cycles(100);
      drain();
      axi_drain();
      tracing = 0;
      rise = first_rise();
      if (rise < 0) break;
      if (clk_output && axi_edge(rise, phase) != (placement == 0 || resets == RESET_AXI)) rise = -2;
    end
    if (rise == -1) begin
      fail($sformatf("reset_edge case %0d: %s never rises without a reset", row, output_name(output_index)));
      return;
    end
    if (rise < 0) begin
      fail($sformatf("reset_edge case %0d: %s rises on the other clk edge from both phases", row, output_name(output_index)));
      return;
    end
    probe = trace;

    // edge A of each reset in the case, relative to the start
    if (clk_output) begin
      clk_a = rise;
      axi_a = rise + (axi_edge(rise, phase) ? 0 : 1);
    end else begin
      axi_a = rise;
      clk_a = rise + placement;
    end
    if ((resets & RESET_CLK) == 0) clk_a = -1;
    if ((resets & RESET_AXI) == 0) axi_a = -1;

    edge_start(row, phase, start);
    fork
      if (clk_a >= 0) begin
        while (cycle < start + clk_a - 2) @(tick);
        rst_level = 0;
        if (opens_axi) begin
          axi_read(first_read);
          foreach (reads[n]) if (reads[n] != first_read) axi_read(reads[n]);
        end
        while (cycle < start + clk_a) @(tick);
        clk_landed = rst_low_edges == 1;
        dispatch_queue.delete();
        while (cycle < start + clk_a + 6) @(tick);
        rst_level = 1;
      end
      if (axi_a >= 0) begin
        while (cycle < start + axi_a - 2) @(tick);
        axi_rst_level = 0;
        while (cycle < start + axi_a) @(tick);
        axi_landed = axi_rst_low_edges == 1;
        write_queue.delete();
        read_queue.delete();
        while (cycle < start + axi_a + 6) @(tick);
        axi_rst_level = 1;
      end
    join
    wait_cycles(12);
    read_all_registers();
    drain();
    axi_drain();
    tracing = 0;

    // Hit: the same transfers up to the rise, the output low before it, each A where placed, and the
    // output's own domain reset exactly at the rise or, with the other domain's reset alone, rising there.
    trace_until(probe, rise, before_probe);
    trace_until(trace, rise, before_reset);
    matched = before_probe.size() == before_reset.size();
    foreach (before_probe[n])
      if (matched && (before_probe[n].kind != before_reset[n].kind ||
                      before_probe[n].edge_taken != before_reset[n].edge_taken))
        matched = 0;
    low_before = watched_samples.exists(rise - (clk_output ? 1 : 2)) && !watched_samples[rise - (clk_output ? 1 : 2)];
    high_at = watched_samples.exists(rise) && watched_samples[rise];
    own_edge = clk_output ? clk_a : axi_a;
    if (opens_axi)
      foreach (trace[n])
        if (read_edge < 0 && trace[n].kind == TRANSFER_READ && trace[n].edge_taken > clk_a) read_edge = trace[n].edge_taken;
    hit = matched && low_before && (clk_a < 0 || clk_landed) && (axi_a < 0 || axi_landed) &&
          (own_edge >= 0 ? own_edge == rise : high_at) &&
          (!opens_axi || read_edge == clk_a + (axi_edge(clk_a, phase) ? 2 : 1));

    // no transfer in a reset domain from A + 1 to Z
    foreach (trace[n]) begin
      longint taken = trace[n].edge_taken;
      if (trace[n].kind < TRANSFER_WRITE && clk_a >= 0 && taken > clk_a && taken <= rst_release_edge - start) late++;
      if (trace[n].kind >= TRANSFER_WRITE && axi_a >= 0 && taken > axi_a && taken <= axi_release_edge - start) late++;
    end

    if (late > 0) fail($sformatf("reset_edge case %0d: %0d transfers taken after edge A while its reset was low", row, late));
    if (!hit) begin
      string reasons = "";
      if (!matched) reasons = {reasons, "; transfers before the rise differ"};
      if (!low_before) reasons = {reasons, "; output not low before the rise"};
      if ((clk_a >= 0 && !clk_landed) || (axi_a >= 0 && !axi_landed)) reasons = {reasons, "; a reset missed its edge A"};
      if (own_edge >= 0 && own_edge != rise)
        reasons = {reasons, $sformatf("; own edge A at S + %0d, rise at S + %0d", own_edge, rise)};
      if (own_edge < 0 && !high_at) reasons = {reasons, "; output did not rise with the other domain's reset"};
      if (opens_axi && read_edge != clk_a + (axi_edge(clk_a, phase) ? 2 : 1))
        reasons = {reasons, $sformatf("; first read after A at S + %0d", read_edge)};
      fail($sformatf("reset_edge case %0d missed its edge%s", row, reasons));
    end else edge_hits++;
    if (clk_a >= 0 && axi_edge(clk_a, phase)) clk_place = $sformatf("S + %0d (axi_clk edge)", clk_a);
    else if (clk_a >= 0) clk_place = $sformatf("S + %0d (between axi_clk edges)", clk_a);
    if (axi_a >= 0) axi_place = $sformatf("S + %0d", axi_a);
    if (hit) verdict = "hit";
    else verdict = "missed";
    $display("reset_edge case %0d: %s rises at S + %0d without a reset; rst_n A %s, axi_rst_n A %s; %s",
             row, output_name(output_index), rise, clk_place, axi_place, verdict);
  endtask

  task automatic test_reset_edge();
    max_cycles = 40000;
    hold_offers = 1;
    load_all();
    drain();
    for (int row = 0; row < RESET_EDGE_CASES; row++) reset_edge_case(row);
    $display("reset_edge: %0d of %0d cases placed edge A on the rise of their output", edge_hits, RESET_EDGE_CASES);
    if (edge_hits != RESET_EDGE_CASES) fail("a reset_edge case missed its edge");
    hold_offers = 0;
    check_registers();
  endtask

  // random traffic with back-pressure on every port
  task automatic test_random();
    max_cycles = 12000;
    load_all();
    drain();
    poll_everything();
    for (int n = 0; n < 120; n++) begin
      if (n % 12 == 0) random_knobs(seed % 2 == 0);
      core.random_instruction();
      while (dispatch_queue.size() > 4) @(tick);
      if (seed % 2 == 0 && core.range(0, 59) == 0) begin
        case (core.range(0, 2))
          0: pulse_rst(core.range(8, 12));
          1: pulse_axi_rst(core.range(4, 6));
          default: pulse_both();
        endcase
      end
    end
    drain();
    quiet_knobs();
    axi_poll = 0;
    axi_drain();
    load_all();
    core.store(core.range(0, REGISTERS - 1));
    drain();
    for (int n = 0; n < 60; n++) core.random_instruction();
    drain();
    check_registers();
  endtask

  initial begin
    model = new();
    counters = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    core.seed(seed);
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    // both resets from the first edge, longer than their minimum
    rst_level = 0;
    axi_rst_level = 0;
    wait_cycles(12);
    rst_level = 1;
    axi_rst_level = 1;
    wait_cycles(8);
    if (!armed || !axi_armed) begin
      fail("the initial resets did not act");
      finish_run();
    end
    if ($test$plusargs("bound_checks"))
      $display("checks bound: %0d clock gates, %0d lanes, %0d multiply-accumulate cells", gates_bound, lanes_bound,
               cells_bound);

    case (test_name)
      "workload": test_workload();
      "isa": test_isa();
      "tiles": test_tiles();
      "hazards": test_hazards();
      "phases": test_phases();
      "completions": test_completions();
      "counters": test_counters();
      // Sign-off takes at most 12 runs, so the edge cases follow the sweep in its run.
      "reset_sweep": begin
        test_reset_sweep();
        test_reset_edge();
      end
      "reset_traffic": test_reset_traffic();
      "reset_edge": test_reset_edge();
      "random": test_random();
      "status": test_status();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    drain();
    axi_drain();
    wait_cycles(16);
    finish_run();
  end

endmodule
