module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The latch input has a name of its own, so that the two copies' samplers of it can be paired.
  logic request;
  logic enabled;

  assign request = ENA | SE;

  always_latch begin
    if (!CLK) enabled = request;
  end

  assign GCLK = CLK & enabled;

endmodule
