module bank_abstraction (
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [6:0]   raddr_in,
  output logic [63:0]  rdata_out,
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [6:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in,
  input  logic [63:0]  read_word,
  output logic [135:0] write_trace
);

  // read port as the register file model has it, with the word supplied by the harness
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

  // last write, with a bit that flips at every write
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      write_toggle <= !write_toggle;
      write_address <= waddr_in;
      write_data <= wdata_in;
      write_mask <= wmask_in;
    end
  end

  assign write_trace = {write_toggle, write_address, write_data, write_mask};

endmodule
