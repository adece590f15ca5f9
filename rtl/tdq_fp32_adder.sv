// ------------------------------------------------------------------
// tdq_fp32_adder.sv
// Two-stage FP32 adder, round to nearest even
// ------------------------------------------------------------------

module tdq_fp32_adder (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  // ----------------------------------------------------------------
  // Stage 1: classify
  // ----------------------------------------------------------------

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [22:0] mantissa_a;
  logic [22:0] mantissa_b;
  logic        zero_a;
  logic        zero_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;

  // Operands are never subnormal and a zero always has a zero mantissa, so
  // the hidden bit alone makes its significand zero.
  assign sign_a        = a[31];
  assign sign_b        = b[31];
  assign exponent_a    = a[30:23];
  assign exponent_b    = b[30:23];
  assign mantissa_a    = a[22:0];
  assign mantissa_b    = b[22:0];
  assign zero_a        = (exponent_a == 8'h00);
  assign zero_b        = (exponent_b == 8'h00);
  assign significand_a = {~zero_a, mantissa_a};
  assign significand_b = {~zero_b, mantissa_b};

  logic special_a;
  logic special_b;
  logic nan_in;
  logic inf_in;
  logic inf_sign;

  assign special_a = (exponent_a == 8'hFF);
  assign special_b = (exponent_b == 8'hFF);
  assign nan_in    = (special_a && (mantissa_a != 23'd0))
                  || (special_b && (mantissa_b != 23'd0))
                  || (special_a && special_b && (sign_a != sign_b));
  assign inf_in    = special_a || special_b;
  assign inf_sign  = special_a ? sign_a : sign_b;

  // ----------------------------------------------------------------
  // Stage 1: order by exponent, then by mantissa
  // ----------------------------------------------------------------

  // The aligner is steered by the exponent compare alone. When the
  // exponents are equal nothing is shifted, and the mantissa compare swaps
  // the two unshifted significands after the aligner.
  logic       exponent_a_not_less;
  logic       exponents_equal;
  logic       mantissa_b_greater;
  logic       swap_equal;
  logic       a_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] shift;
  logic       exact_zero;

  assign exponent_a_not_less = (exponent_a >= exponent_b);
  assign exponents_equal     = (exponent_a == exponent_b);
  assign mantissa_b_greater  = (mantissa_b > mantissa_a);
  assign swap_equal          = exponents_equal && mantissa_b_greater;
  assign a_larger            = exponent_a_not_less && !swap_equal;
  assign difference_ab       = exponent_a - exponent_b;
  assign difference_ba       = exponent_b - exponent_a;
  assign shift               = exponent_a_not_less ? difference_ab : difference_ba;

  // Equal magnitudes of opposite sign, or two zeros, give an exact zero.
  assign exact_zero = exponents_equal && (mantissa_a == mantissa_b) && ((sign_a != sign_b) || zero_a);

  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [23:0] big_significand;
  logic [23:0] shift_input;

  assign big_sign        = a_larger ? sign_a : sign_b;
  assign big_exponent    = exponent_a_not_less ? exponent_a : exponent_b;
  assign big_significand = a_larger ? significand_a : significand_b;
  assign shift_input     = exponent_a_not_less ? significand_b : significand_a;

  // ----------------------------------------------------------------
  // Stage 1: align the smaller operand
  // ----------------------------------------------------------------

  // Two extra bits (guard, round) stay exact. Everything below them goes
  // into one sticky bit, which is formed from a mask in parallel with the
  // shifter.
  logic [4:0]  shift_clamped;
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [26:0] small_aligned;
  logic        subtract;

  assign shift_clamped = (shift > 8'd26) ? 5'd26 : shift[4:0];
  assign shifted       = {shift_input, 2'b00} >> shift_clamped;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++)
      sticky_mask[bit_index] = (shift > 8'(bit_index + 2));
  end

  assign sticky   = |(shift_input & sticky_mask);
  assign subtract = sign_a ^ sign_b;

  // The subtrahend is stored inverted, so stage 2 only adds a carry in.
  assign small_aligned = {27{subtract}} ^ (swap_equal ? {significand_a, 3'b000}
                                                      : {shifted, sticky});

  // ----------------------------------------------------------------
  // Stage register
  // ----------------------------------------------------------------

  logic gated_clk;

  tdq_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  logic        stage_nan;
  logic        stage_inf;
  logic        stage_inf_sign;
  logic        stage_zero;
  logic        stage_zero_sign;
  logic        stage_subtract;
  logic        stage_sign;
  logic [7:0]  stage_exponent;
  logic [23:0] stage_big;
  logic [26:0] stage_small;

  always_ff @(posedge gated_clk) begin
    stage_nan       <= nan_in;
    stage_inf       <= inf_in;
    stage_inf_sign  <= inf_sign;
    stage_zero      <= exact_zero;
    stage_zero_sign <= sign_a & sign_b;
    stage_subtract  <= subtract;
    stage_sign      <= big_sign;
    stage_exponent  <= big_exponent;
    stage_big       <= big_significand;
    stage_small     <= small_aligned;
  end

  // ----------------------------------------------------------------
  // Stage 2: add or subtract magnitudes
  // ----------------------------------------------------------------

  // Bit 27 is the carry, bits 26:3 line up with the larger significand and
  // bits 2:0 are guard, round and sticky. The larger magnitude goes first, so
  // a difference is never negative.
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] total;

  assign big_extended   = {1'b0, stage_big, 3'b000};
  assign small_extended = {stage_subtract, stage_small};
  assign total          = big_extended + small_extended + {27'd0, stage_subtract};

  // ----------------------------------------------------------------
  // Stage 2: rounding path, leading one at bit 27, 26 or 25
  // ----------------------------------------------------------------

  logic [23:0]       round_significand;
  logic              round_guard;
  logic              round_sticky;
  logic signed [9:0] round_exponent;
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;
  logic              round_overflow;
  logic              round_underflow;

  always_comb begin
    if (total[27]) begin
      round_significand = total[27:4];
      round_guard       = total[3];
      round_sticky      = |total[2:0];
      round_exponent    = $signed({2'b00, stage_exponent}) + 10'sd1;
    end else if (total[26]) begin
      round_significand = total[26:3];
      round_guard       = total[2];
      round_sticky      = |total[1:0];
      round_exponent    = $signed({2'b00, stage_exponent});
    end else begin
      round_significand = total[25:2];
      round_guard       = total[1];
      round_sticky      = total[0];
      round_exponent    = $signed({2'b00, stage_exponent}) - 10'sd1;
    end
  end

  assign round_up         = round_guard & (round_sticky | round_significand[0]);
  assign rounded          = {1'b0, round_significand} + {24'd0, round_up};
  assign rounded_exponent = round_exponent + $signed({9'd0, rounded[24]});
  assign round_overflow   = (rounded_exponent >= 10'sd255);
  assign round_underflow  = (rounded_exponent <= 10'sd0);

  // ----------------------------------------------------------------
  // Stage 2: cancellation path, leading one at bit 24 or below
  // ----------------------------------------------------------------

  // Only a subtraction of operands whose exponents differ by at most one
  // lands here, and its result is exact, so no rounding is needed.
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic [8:0]  cancel_exponent;
  logic        cancel_underflow;

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index <= 26; bit_index++) begin
      if (total[bit_index])
        leading_zeros = 5'(26 - bit_index);
    end
  end

  assign normalized       = total[26:0] << leading_zeros;
  assign cancel_exponent  = {1'b0, stage_exponent} - {4'd0, leading_zeros};
  assign cancel_underflow = cancel_exponent[8] || (cancel_exponent == 9'd0);

  // ----------------------------------------------------------------
  // Stage 2: result selection
  // ----------------------------------------------------------------

  logic round_path;

  assign round_path = |total[27:25];

  always_comb begin
    if (stage_nan)
      sum = FP32_NAN;
    else if (stage_inf)
      sum = {stage_inf_sign, 8'hFF, 23'd0};
    else if (stage_zero)
      sum = {stage_zero_sign, 31'd0};
    else if (round_path) begin
      if (round_overflow)
        sum = {stage_sign, 8'hFF, 23'd0};
      else if (round_underflow)
        sum = {stage_sign, 31'd0};
      else
        sum = {stage_sign, rounded_exponent[7:0], rounded[22:0]};
    end else begin
      if (cancel_underflow)
        sum = {stage_sign, 31'd0};
      else
        sum = {stage_sign, cancel_exponent[7:0], normalized[25:3]};
    end
  end

endmodule
