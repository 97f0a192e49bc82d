package vrf_model_pkg;

`ifdef VRF_R64
  localparam int REGISTERS = 64;
`else
  localparam int REGISTERS = 32;
`endif
  localparam int GROUPS = REGISTERS / 4;

  typedef bit [2047:0] vreg_t;
  typedef bit [255:0] beat_t;

  localparam bit [3:0] OP_LOAD = 4'd0;
  localparam bit [3:0] OP_STORE = 4'd1;
  localparam bit [3:0] OP_TMMA = 4'd2;
  localparam bit [3:0] OP_TMMA_T = 4'd3;

  // counter indices, in address order
  localparam int COUNT_TMMA = 0;
  localparam int COUNT_LOAD = 1;
  localparam int COUNT_STORE = 2;
  localparam int COUNT_ERROR = 3;
  localparam int COUNT_STALL = 4;

  localparam bit [31:0] ID_VALUE = 32'h4456_0204;
  localparam bit [31:0] VREG_COUNT_VALUE = REGISTERS == 64 ? 32'd64 : 32'd0;

  // a variable rather than a localparam, so that simulators keep loops over it rolled
  int tile_size = 16;

  // register fields as in the word, high bit (29, 28 or 27) on top
  typedef struct {
    bit [7:0] tag;
    bit [3:0] opcode;
    bit [5:0] vr;
    bit [5:0] va;
    bit [5:0] vb;
  } instr_t;

  // filler bits 2:0 stand for bits 29:27, which the fields supply
  function automatic bit [63:0] encode(instr_t instr, bit [36:0] filler);
    return {filler[36:3], instr.vb[5], instr.va[5], instr.vr[5], instr.vb[4:0], instr.va[4:0], instr.vr[4:0],
            instr.opcode, instr.tag};
  endfunction

  // the register that a field names on this block
  function automatic int register_of(bit [5:0] field);
    return int'(field) % REGISTERS;
  endfunction

  function automatic bit tile_opcode(bit [3:0] opcode);
    return opcode == OP_TMMA || opcode == OP_TMMA_T;
  endfunction

  function automatic bit in_group(int vd, int r);
    return r / 4 == vd / 4;
  endfunction

  function automatic bit refused(instr_t instr);
    int vd = register_of(instr.vr);
    if (instr.opcode > OP_TMMA_T) return 1;
    if (!tile_opcode(instr.opcode)) return 0;
    if (vd % 4 != 0) return 1;
    return in_group(vd, register_of(instr.va)) || in_group(vd, register_of(instr.vb));
  endfunction

  function automatic string describe(instr_t instr);
    int vr = register_of(instr.vr);
    int va = register_of(instr.va);
    int vb = register_of(instr.vb);
    case (instr.opcode)
      OP_LOAD: return $sformatf("LOAD v%0d (tag %0d)", vr, instr.tag);
      OP_STORE: return $sformatf("STORE v%0d (tag %0d)", vr, instr.tag);
      OP_TMMA: return $sformatf("TMMA v%0d,v%0d,v%0d (tag %0d)", vr, va, vb, instr.tag);
      OP_TMMA_T: return $sformatf("TMMA.T v%0d,v%0d,v%0d (tag %0d)", vr, va, vb, instr.tag);
      default: return $sformatf("opcode %0d (tag %0d)", instr.opcode, instr.tag);
    endcase
  endfunction

  // beats and tiles
  function automatic beat_t beat_of(vreg_t value, int beat);
    return value[256*beat +: 256];
  endfunction

  function automatic bit [7:0] byte_of(vreg_t value, int index);
    return value[8*index +: 8];
  endfunction

  function automatic int accumulator_register(int i);
    return i % 4;
  endfunction

  function automatic int accumulator_byte(int i, int j);
    return 64 * (i / 4) + 4 * j;
  endfunction

  // C of the group vd..vd+3 plus A x B, where B(k, j) is byte 16k + j of vb,
  // or byte 16j + k when transposed
  function automatic void tile_multiply(ref vreg_t group[4], input vreg_t a, input vreg_t b,
                                        input bit transposed);
    for (int i = 0; i < tile_size; i++) begin
      for (int j = 0; j < tile_size; j++) begin
        bit [31:0] sum;
        sum = group[accumulator_register(i)][8*accumulator_byte(i, j) +: 32];
        for (int k = 0; k < tile_size; k++) begin
          bit signed [7:0] a_element;
          bit signed [7:0] b_element;
          bit signed [15:0] product;
          a_element = byte_of(a, 16 * i + k);
          b_element = transposed ? byte_of(b, 16 * j + k) : byte_of(b, 16 * k + j);
          product = a_element * b_element;
          sum = sum + {{16{product[15]}}, product};
        end
        group[accumulator_register(i)][8*accumulator_byte(i, j) +: 32] = sum;
      end
    end
  endfunction

  typedef struct {
    instr_t instr;
    bit error;
    longint taken_edge;
    int order;
  } pending_t;

  class vrf_model;
    vreg_t value[REGISTERS];
    bit known[REGISTERS];
    pending_t pending[$];
    int dispatched;
    int last_load_order;
    int last_store_order;
    int last_refused_order;

    function new();
      foreach (known[r]) known[r] = 0;
      dispatched = 0;
      reset_order();
    endfunction

    function void reset_order();
      last_load_order = -1;
      last_store_order = -1;
      last_refused_order = -1;
    endfunction

    function void forget_group(int vd);
      for (int m = 0; m < 4; m++) known[vd + m] = 0;
    endfunction

    // register effect of one instruction, in dispatch order
    function void execute(instr_t instr, vreg_t load_data);
      int vr = register_of(instr.vr);
      int va = register_of(instr.va);
      int vb = register_of(instr.vb);
      if (refused(instr)) return;
      case (instr.opcode)
        OP_LOAD: begin
          value[vr] = load_data;
          known[vr] = 1;
        end
        OP_TMMA, OP_TMMA_T: begin
          vreg_t group[4];
          bit all_known;
          all_known = known[va] && known[vb];
          for (int m = 0; m < 4; m++) begin
            group[m] = value[vr + m];
            all_known &= known[vr + m];
          end
          if (!all_known) begin
            forget_group(vr);
            return;
          end
          tile_multiply(group, value[va], value[vb], instr.opcode == OP_TMMA_T);
          for (int m = 0; m < 4; m++) value[vr + m] = group[m];
        end
        default: ;
      endcase
    endfunction

    function void dispatch(instr_t instr, vreg_t load_data, longint taken_at);
      pending_t entry;
      entry.instr = instr;
      entry.error = refused(instr);
      entry.taken_edge = taken_at;
      entry.order = dispatched++;
      pending.push_back(entry);
      execute(instr, load_data);
    endfunction

    // one reported completion, checked against the instructions in flight
    function string complete(bit [7:0] tag, bit error, output pending_t entry);
      int index = -1;
      foreach (pending[n]) if (pending[n].instr.tag == tag) index = n;
      if (index < 0) return $sformatf("completion of tag %0d, which is not in flight", tag);
      entry = pending[index];
      pending.delete(index);
      if (error != entry.error)
        return $sformatf("%s completed with error flag %0d, expected %0d",
                         describe(entry.instr), error, entry.error);
      if (entry.error) begin
        if (entry.order < last_refused_order)
          return $sformatf("refused %s reported after a younger refused one", describe(entry.instr));
        last_refused_order = entry.order;
      end else if (entry.instr.opcode == OP_LOAD) begin
        if (entry.order < last_load_order)
          return $sformatf("%s reported after a younger LOAD", describe(entry.instr));
        last_load_order = entry.order;
      end else if (entry.instr.opcode == OP_STORE) begin
        if (entry.order < last_store_order)
          return $sformatf("%s reported after a younger STORE", describe(entry.instr));
        last_store_order = entry.order;
      end
      return "";
    endfunction

    // edge A of rst_n: every unreported instruction is dropped and its targets become unknown
    function void discard_all();
      foreach (pending[n]) begin
        instr_t instr = pending[n].instr;
        if (pending[n].error) continue;
        if (instr.opcode == OP_LOAD) known[register_of(instr.vr)] = 0;
        else if (tile_opcode(instr.opcode)) forget_group(register_of(instr.vr));
      end
      pending.delete();
      reset_order();
    endfunction

    function int counter_of(pending_t entry);
      if (entry.error) return COUNT_ERROR;
      case (entry.instr.opcode)
        OP_LOAD: return COUNT_LOAD;
        OP_STORE: return COUNT_STORE;
        default: return COUNT_TMMA;
      endcase
    endfunction
  endclass

  // event counters as a range, because stall cycles are not predicted
  class counter_model;
    longint low[5];
    longint high[5];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (low[n]) begin
        low[n] = 0;
        high[n] = 0;
      end
    endfunction

    function void count(int index, bit may_be_off, bit may_be_on, bit certain);
      if (!may_be_on) return;
      high[index]++;
      if (!may_be_off && certain) low[index]++;
    endfunction

    function string check(int index, bit [31:0] seen);
      // no run comes near the 32-bit wrap
      if (seen < low[index] || seen > high[index])
        return $sformatf("counter %0d read %0d, expected %0d..%0d", index, seen, low[index], high[index]);
      return "";
    endfunction
  endclass

  // STATUS.ERROR as the set of values it may hold, read the same way as CTRL
  class error_flag_model;
    bit may0 = 1;
    bit may1 = 0;

    // one clk edge: a set wins over a clear at the same edge, and rst_n over both
    function void step(bit reset, bit clear, bit set);
      if (reset) begin
        may0 = 1;
        may1 = 0;
        return;
      end
      if (clear) begin
        may0 = 1;
        may1 = 0;
      end
      if (set) begin
        may0 = 0;
        may1 = 1;
      end
    endfunction
  endclass

endpackage
