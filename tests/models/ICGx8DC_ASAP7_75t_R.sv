// ------------------------------------------------------------------
// ICGx8DC_ASAP7_75t_R.sv
// Behavioral 8x clock gate for own simulator runs
// ------------------------------------------------------------------

module ICGx8DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // transparent while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
