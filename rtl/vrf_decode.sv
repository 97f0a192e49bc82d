module vrf_decode #(
  parameter int REGISTERS = 32,
  localparam int NUMBER_BITS = $clog2(REGISTERS),
  localparam int INSTR_BITS = REGISTERS > 32 ? 30 : 27
) (
  input  logic [INSTR_BITS-1:0]  instr,
  output logic [7:0]             tag,
  output logic                   is_load,
  output logic                   is_store,
  output logic                   is_tmma,
  output logic                   transposed,
  output logic                   refused,
  output logic [NUMBER_BITS-1:0] vr,
  output logic [NUMBER_BITS-1:0] va,
  output logic [NUMBER_BITS-1:0] vb
);

  logic [3:0] opcode;
  logic       known;
  logic       tmma_opcode;
  logic       misaligned;
  logic       operand_in_group;

  if (REGISTERS != 32 && REGISTERS != 64) begin : g_register_count
    $fatal(1, "the instruction word encodes 32 or 64 registers, not %0d", REGISTERS);
  end

  assign tag = instr[7:0];
  assign opcode = instr[11:8];

  // register numbers, bit 5 from bits 27 to 29 on the 64-register block
  if (REGISTERS > 32) begin : g_high_bits
    assign vr = {instr[27], instr[16:12]};
    assign va = {instr[28], instr[21:17]};
    assign vb = {instr[29], instr[26:22]};
  end else begin : g_low_bits
    assign vr = instr[16:12];
    assign va = instr[21:17];
    assign vb = instr[26:22];
  end

  assign known = opcode < 4'd4;
  assign tmma_opcode = opcode[3:1] == 3'b001;
  assign misaligned = vr[1:0] != 2'b00;
  assign operand_in_group = (va[NUMBER_BITS-1:2] == vr[NUMBER_BITS-1:2]) || (vb[NUMBER_BITS-1:2] == vr[NUMBER_BITS-1:2]);

  assign refused = !known || (tmma_opcode && (misaligned || operand_in_group));
  assign is_load = opcode == 4'd0;
  assign is_store = opcode == 4'd1;
  assign is_tmma = tmma_opcode && !refused;
  assign transposed = opcode[0];

endmodule
