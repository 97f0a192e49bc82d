module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
