module bank_gate_proof #(
  parameter int REGISTERS = 32,
  localparam int WORDS = 2 * REGISTERS,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input logic                    step,
  input logic                    clk,
  input logic                    scan_en,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [63:0]             write_data
);

  logic [63:0] gated_read_data;
  logic [63:0] ungated_read_data;

  vrf_bank #(
    .REGISTERS (REGISTERS)
  ) gated (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  vrf_bank_ungated #(
    .REGISTERS (REGISTERS)
  ) ungated (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (ungated_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // previous solver step
  // The script turns the flops on step into flops on the solver's own clock, so these hold the values of the
  // step before, while clk and the port clocks stay ordinary signals of the model.
  logic                    started = 1'b0;
  logic                    clk_before;
  logic                    scan_en_before;
  logic                    read_enable_before;
  logic [ADDRESS_BITS-1:0] read_address_before;
  logic                    write_enable_before;
  logic [ADDRESS_BITS-1:0] write_address_before;
  logic [63:0]             write_data_before;
  logic                    read_clk_before;
  logic                    write_clk_before;
  logic [63:0]             read_data_before;

  always_ff @(posedge step) begin
    started <= 1'b1;
    clk_before <= clk;
    scan_en_before <= scan_en;
    read_enable_before <= read_enable;
    read_address_before <= read_address;
    write_enable_before <= write_enable;
    write_address_before <= write_address;
    write_data_before <= write_data;
    read_clk_before <= gated.read_clk;
    write_clk_before <= gated.write_clk;
    read_data_before <= gated_read_data;
  end

  logic clk_rose;
  logic read_clk_rose;
  logic write_clk_rose;
  assign clk_rose = started && clk && !clk_before;
  assign read_clk_rose = started && gated.read_clk && !read_clk_before;
  assign write_clk_rose = started && gated.write_clk && !write_clk_before;

  // inputs
  // Every bank input in the lane is a register output on the bank's clock, so it may move only in a step in
  // which clk rises, and a flop or latch of the model sees the move after that edge. scan_en is held for the
  // whole trace at a free value, which covers both modes.
  always_comb begin
    if (started && !clk_rose) begin
      assume (read_enable == read_enable_before);
      assume (read_address == read_address_before);
      assume (write_enable == write_enable_before);
      assume (write_address == write_address_before);
      assume (write_data == write_data_before);
    end
    if (started) assume (scan_en == scan_en_before);
  end

  // same start
  always_comb begin
    if (!started) assume (gated_read_data == ungated_read_data);
  end

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    always_comb begin
      if (!started) assume (gated.g_regfile.u_regfile.memory[word] == ungated.g_regfile.u_regfile.memory[word]);
    end
  end

  // equal banks
  // The memories are compared word by word in every step, which makes the read data check inductive.
  always_comb begin
    read_data_equal: assert (gated_read_data == ungated_read_data);
  end

  logic [WORDS-1:0] word_equal;
  for (genvar word = 0; word < WORDS; word++) begin : g_memory
    assign word_equal[word] = gated.g_regfile.u_regfile.memory[word] == ungated.g_regfile.u_regfile.memory[word];
  end

  always_comb begin
    memory_equal: assert (&word_equal);
  end

  // port clocks
  always_comb begin
    if (started) read_clock_exact: assert (read_clk_rose == (clk_rose && (read_enable_before || scan_en_before)));
    if (started) write_clock_exact: assert (write_clk_rose == (clk_rose && (write_enable_before || scan_en_before)));
  end

  // read data moves only in a read cycle
  always_comb begin
    if (started && !(clk_rose && read_enable_before)) read_data_hold: assert (gated_read_data == read_data_before);
  end

  // writes
  // One word at a free address, held for the trace, stands for all of them.
  logic [ADDRESS_BITS-1:0] watched_address;
  logic [63:0]             watched_word;
  logic [63:0]             watched_word_before;
  assign watched_word = gated.g_regfile.u_regfile.memory[watched_address];

  always_ff @(posedge step) begin
    watched_address <= watched_address;
    watched_word_before <= watched_word;
  end

  always_comb begin
    if (started && !(clk_rose && write_enable_before && write_address_before == watched_address)) begin
      word_hold: assert (watched_word == watched_word_before);
    end
  end

  // reachable cases
  always_comb begin
    if (started) begin
      cover (!scan_en && clk_rose && !write_enable_before && !read_enable_before);
      cover (!scan_en && watched_word != watched_word_before);
      cover (!scan_en && watched_address[ADDRESS_BITS-1] && watched_word != watched_word_before);
      cover (!scan_en && read_address_before == watched_address && gated_read_data != read_data_before);
      cover (scan_en && write_clk_rose && !write_enable_before);
      cover (scan_en && watched_word != watched_word_before);
    end
  end

endmodule
