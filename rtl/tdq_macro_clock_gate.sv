// ------------------------------------------------------------------
// tdq_macro_clock_gate.sv
// Clock gate at an SRAM macro's clock pin
// ------------------------------------------------------------------

// The gate drives one macro clock pin (25 fF) and nothing else, so the
// clock tree puts no buffer behind it. The 8x double-drive gate keeps
// that pin within the clock slew limits at every corner, where the 1x
// gate of tdq_clock_gate would not. The test enable is tied low: the
// macros are on no scan chain, and in shift the gate follows the
// macro's own chip enable exactly as in function.

module tdq_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
