// ------------------------------------------------------------------
// tdq_tb_formats.sv
// Reference number formats for the scoreboard
// ------------------------------------------------------------------

package tdq_tb_formats;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  // ----------------------------------------------------------------
  // Dispatch quantization
  // ----------------------------------------------------------------

  // Subnormal BF16 elements have a zero exponent field, so the flush
  // leaves their exponent at zero and needs no separate step here.
  function automatic logic [7:0] block_scale(logic [2047:0] elements);
    int maximum;
    maximum = 0;
    for (int i = 0; i < 128; i++) begin
      int exponent;
      exponent = int'(elements[16*i+7 +: 8]);
      if (exponent > maximum)
        maximum = exponent;
    end
    if (maximum < 8)
      return 8'd0;
    if (maximum - 8 > 254)
      return 8'd254;
    return 8'(maximum - 8);
  endfunction

  function automatic logic [7:0] to_e4m3(logic [15:0] x, logic [7:0] scale);
    logic        sign;
    int          exponent;
    int          binade;
    int          shift;
    longint      significand;
    longint      kept;
    longint      remainder;
    longint      half;
    int          field;

    sign = x[15];

    // specials and zero
    if (x[14:7] == 8'hFF)
      return (x[6:0] != 0) ? {sign, 7'h7F} : {sign, 7'h7E};
    if (x[14:7] == 8'h00)
      return {sign, 7'h00};

    // x / 2^(scale-127) = 1.m * 2^exponent
    exponent    = int'(x[14:7]) - int'(scale);
    significand = longint'({1'b1, x[6:0]});
    binade      = (exponent < -6) ? -6 : exponent;
    shift       = binade - 3 - (exponent - 7);

    // round to nearest even
    if (shift >= 16) begin
      kept = 0;
    end else begin
      kept      = significand >> shift;
      remainder = significand & ((longint'(1) << shift) - 1);
      half      = longint'(1) << (shift - 1);
      if (remainder > half || (remainder == half && kept[0]))
        kept = kept + 1;
    end

    // subnormal binade
    if (exponent < -6) begin
      if (kept >= 8)
        return {sign, 4'd1, 3'd0};
      return {sign, 4'd0, 3'(kept)};
    end

    // normal binade, carry into the next one
    if (kept >= 16) begin
      kept     = 8;
      exponent = exponent + 1;
    end
    field = exponent + 7;
    if (field > 15 || (field == 15 && kept == 15))
      return {sign, 7'h7E};
    return {sign, 4'(field), 3'(kept - 8)};
  endfunction

  // Both beats of one block; element i of the result at [8i+7:8i].
  function automatic logic [1023:0] quantize_block(logic [2047:0] elements, logic [7:0] scale);
    logic [1023:0] result;
    for (int i = 0; i < 128; i++)
      result[8*i +: 8] = to_e4m3(elements[16*i +: 16], scale);
    return result;
  endfunction

  // ----------------------------------------------------------------
  // FP32 helpers
  // ----------------------------------------------------------------

  function automatic logic fp32_is_nan(logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 0;
  endfunction

  function automatic logic fp32_is_inf(logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] == 0;
  endfunction

  function automatic logic fp32_is_zero(logic [31:0] a);
    return a[30:23] == 8'h00;
  endfunction

  function automatic int leading_one(longint value);
    for (int i = 62; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  // ----------------------------------------------------------------
  // Combine product
  // ----------------------------------------------------------------

  // The product has at most 12 significant bits, so it is exact in
  // FP32 and only the ends of the exponent range need handling.
  function automatic logic [31:0] combine_product(logic [7:0] f, logic [7:0] c, logic [15:0] g);
    logic   sign;
    logic   f_nan;
    logic   f_zero;
    logic   g_nan;
    logic   g_inf;
    logic   g_zero;
    longint f_significand;
    int     f_exponent;
    longint g_significand;
    int     g_exponent;
    longint product;
    int     product_exponent;
    int     msb;
    int     exponent;

    sign   = f[7] ^ g[15];
    f_nan  = f[6:0] == 7'h7F;
    f_zero = f[6:0] == 7'h00;
    g_nan  = g[14:7] == 8'hFF && g[6:0] != 0;
    g_inf  = g[14:7] == 8'hFF && g[6:0] == 0;
    g_zero = g[14:7] == 8'h00;

    // specials
    if (f_nan || g_nan || c == 8'hFF)
      return FP32_NAN;
    if (g_inf)
      return f_zero ? FP32_NAN : {sign, 8'hFF, 23'h0};
    if (f_zero || g_zero)
      return {sign, 31'h0};

    // integer significands
    if (f[6:3] == 4'd0) begin
      f_significand = longint'(f[2:0]);
      f_exponent    = -9;
    end else begin
      f_significand = longint'({1'b1, f[2:0]});
      f_exponent    = int'(f[6:3]) - 10;
    end
    g_significand = longint'({1'b1, g[6:0]});
    g_exponent    = int'(g[14:7]) - 134;

    product          = f_significand * g_significand;
    product_exponent = f_exponent + g_exponent + int'(c) - 127;
    msb              = leading_one(product);
    exponent         = product_exponent + msb;

    // range
    if (exponent > 127)
      return {sign, 8'hFF, 23'h0};
    if (exponent < -126)
      return {sign, 31'h0};

    return {sign, 8'(exponent + 127), 23'((product << (23 - msb)) & 64'h7F_FFFF)};
  endfunction

  // ----------------------------------------------------------------
  // FP32 addition, round to nearest even, flush to zero
  // ----------------------------------------------------------------

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic [31:0] major;
    logic [31:0] minor;
    int          difference;
    longint      major_bits;
    longint      minor_bits;
    longint      lost;
    longint      sum;
    int          msb;
    int          shift;
    int          exponent;
    longint      kept;
    longint      remainder;
    longint      half;
    logic        sign;

    // specials
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_NAN;
    if (fp32_is_inf(a) && fp32_is_inf(b))
      return (a[31] != b[31]) ? FP32_NAN : a;
    if (fp32_is_inf(a))
      return a;
    if (fp32_is_inf(b))
      return b;

    // zeros
    if (fp32_is_zero(a) && fp32_is_zero(b))
      return {a[31] & b[31], 31'h0};
    if (fp32_is_zero(a))
      return b;
    if (fp32_is_zero(b))
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      major = a;
      minor = b;
    end else begin
      major = b;
      minor = a;
    end
    difference = int'(major[30:23]) - int'(minor[30:23]);

    // align with 32 extra bits and a sticky bit
    major_bits = longint'({1'b1, major[22:0]}) << 32;
    minor_bits = longint'({1'b1, minor[22:0]}) << 32;
    if (difference > 56) begin
      minor_bits = 1;
    end else begin
      lost       = minor_bits & ((longint'(1) << difference) - 1);
      minor_bits = minor_bits >> difference;
      if (lost != 0)
        minor_bits = minor_bits | 1;
    end

    if (major[31] == minor[31])
      sum = major_bits + minor_bits;
    else
      sum = major_bits - minor_bits;
    if (sum == 0)
      return 32'h0;
    sign = major[31];

    // normalize and round
    msb       = leading_one(sum);
    exponent  = msb + int'(major[30:23]) - 55;
    shift     = msb - 23;
    kept      = sum >> shift;
    remainder = sum & ((longint'(1) << shift) - 1);
    half      = longint'(1) << (shift - 1);
    if (remainder > half || (remainder == half && kept[0]))
      kept = kept + 1;
    if (kept >= (longint'(1) << 24)) begin
      kept     = kept >> 1;
      exponent = exponent + 1;
    end

    // range
    if (exponent >= 255)
      return {sign, 8'hFF, 23'h0};
    if (exponent <= 0)
      return {sign, 31'h0};
    return {sign, 8'(exponent), 23'(kept & 64'h7F_FFFF)};
  endfunction

  // ----------------------------------------------------------------
  // BF16 output
  // ----------------------------------------------------------------

  function automatic logic [15:0] to_bf16(logic [31:0] a);
    logic [32:0] rounded;
    if (fp32_is_nan(a))
      return BF16_NAN;
    if (fp32_is_inf(a))
      return a[31:16];
    if (fp32_is_zero(a))
      return {a[31], 15'h0};
    rounded = {1'b0, a} + 33'h7FFF + 33'(a[16]);
    return rounded[31:16];
  endfunction

endpackage
