module vrf_decode (
  input  logic [26:0] instr,
  output logic [7:0]  tag,
  output logic        is_load,
  output logic        is_store,
  output logic        is_tmma,
  output logic        transposed,
  output logic        refused,
  output logic [4:0]  vr,
  output logic [4:0]  va,
  output logic [4:0]  vb
);

  logic [3:0] opcode;
  logic       known;
  logic       tmma_opcode;
  logic       misaligned;
  logic       operand_in_group;

  assign tag = instr[7:0];
  assign opcode = instr[11:8];
  assign vr = instr[16:12];
  assign va = instr[21:17];
  assign vb = instr[26:22];

  assign known = opcode < 4'd4;
  assign tmma_opcode = opcode[3:1] == 3'b001;
  assign misaligned = vr[1:0] != 2'b00;
  assign operand_in_group = (va[4:2] == vr[4:2]) || (vb[4:2] == vr[4:2]);

  assign refused = !known || (tmma_opcode && (misaligned || operand_in_group));
  assign is_load = opcode == 4'd0;
  assign is_store = opcode == 4'd1;
  assign is_tmma = tmma_opcode && !refused;
  assign transposed = opcode[0];

endmodule
