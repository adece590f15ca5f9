// ------------------------------------------------------------------
// tdq_bf16_round.sv
// FP32 to BF16, round to nearest even
// ------------------------------------------------------------------

module tdq_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  logic        sign;
  logic [7:0]  exponent;
  logic        nan;
  logic        round_up;
  logic [14:0] magnitude;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign nan      = (exponent == 8'hFF) && (value[22:0] != 23'd0);

  // A carry out of the mantissa steps the exponent, and from 254 it gives
  // Inf with a zero mantissa, as the format needs.
  assign round_up  = value[15] & ((|value[14:0]) | value[16]);
  assign magnitude = value[30:16] + {14'd0, round_up};

  always_comb begin
    if (nan)
      rounded = BF16_NAN;
    else if (exponent == 8'h00)
      rounded = {sign, 15'd0};
    else
      rounded = {sign, magnitude};
  end

endmodule
