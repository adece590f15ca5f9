// ------------------------------------------------------------------
// tdq_fp8_product.sv
// E4M3 times scale times BF16 weight, as FP32
// ------------------------------------------------------------------

module tdq_fp8_product (
  input  logic [7:0]  element,
  input  logic [7:0]  scale,
  input  logic [15:0] weight,
  output logic [31:0] product
);

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  // ----------------------------------------------------------------
  // Operand fields
  // ----------------------------------------------------------------

  logic       element_sign;
  logic [3:0] element_exponent;
  logic [2:0] element_mantissa;
  logic       element_nan;
  logic       element_zero;

  assign element_sign     = element[7];
  assign element_exponent = element[6:3];
  assign element_mantissa = element[2:0];
  assign element_nan      = (element[6:0] == 7'h7F);
  assign element_zero     = (element[6:0] == 7'h00);

  logic       weight_sign;
  logic [7:0] weight_exponent;
  logic [6:0] weight_mantissa;
  logic       weight_zero;
  logic       weight_inf;
  logic       weight_nan;
  logic       scale_nan;

  assign weight_sign     = weight[15];
  assign weight_exponent = weight[14:7];
  assign weight_mantissa = weight[6:0];
  assign weight_zero     = (weight_exponent == 8'h00);
  assign weight_inf      = (weight_exponent == 8'hFF) && (weight_mantissa == 7'h00);
  assign weight_nan      = (weight_exponent == 8'hFF) && (weight_mantissa != 7'h00);
  assign scale_nan       = (scale == 8'hFF);

  // ----------------------------------------------------------------
  // Element normalization
  // ----------------------------------------------------------------

  // Subnormal elements are normalized here so the product always has its
  // leading one at bit 10 or 11.
  logic [3:0]        element_significand;
  logic signed [9:0] element_power;

  always_comb begin
    if (element_exponent != 4'd0) begin
      element_significand = {1'b1, element_mantissa};
      element_power       = $signed({6'd0, element_exponent}) - 10'sd7;
    end else if (element_mantissa[2]) begin
      element_significand = {1'b1, element_mantissa[1:0], 1'b0};
      element_power       = -10'sd7;
    end else if (element_mantissa[1]) begin
      element_significand = {1'b1, element_mantissa[0], 2'b00};
      element_power       = -10'sd8;
    end else begin
      element_significand = 4'b1000;
      element_power       = -10'sd9;
    end
  end

  // ----------------------------------------------------------------
  // Significand product and exponent
  // ----------------------------------------------------------------

  logic [11:0]       significand_product;
  logic              product_carry;
  logic [22:0]       fraction;
  logic signed [9:0] biased_exponent;
  logic              overflow;
  logic              underflow;

  assign significand_product = element_significand * {1'b1, weight_mantissa};
  assign product_carry       = significand_product[11];
  assign fraction            = product_carry ? {significand_product[10:0], 12'd0}
                                             : {significand_product[9:0], 13'd0};

  assign biased_exponent = element_power
                         + $signed({2'b00, scale})
                         + $signed({2'b00, weight_exponent})
                         - 10'sd127
                         + $signed({9'd0, product_carry});

  assign overflow  = (biased_exponent >= 10'sd255);
  assign underflow = (biased_exponent <= 10'sd0);

  // ----------------------------------------------------------------
  // Result selection
  // ----------------------------------------------------------------

  logic product_sign;

  assign product_sign = element_sign ^ weight_sign;

  always_comb begin
    if (scale_nan || element_nan || weight_nan || (weight_inf && element_zero))
      product = FP32_NAN;
    else if (weight_inf)
      product = {product_sign, 8'hFF, 23'd0};
    else if (element_zero || weight_zero)
      product = {product_sign, 31'd0};
    else if (overflow)
      product = {product_sign, 8'hFF, 23'd0};
    else if (underflow)
      product = {product_sign, 31'd0};
    else
      product = {product_sign, biased_exponent[7:0], fraction};
  end

endmodule
