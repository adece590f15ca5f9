// ------------------------------------------------------------------
// tdq_combine.sv
// Weighted FP32 accumulation of combine beats
// ------------------------------------------------------------------

module tdq_combine #(
  parameter int ADDERS = tdq_pkg::COMBINE_ADDERS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         comb_valid,
  input  logic         comb_beat,
  input  logic         comb_last,
  input  logic [63:0]  comb_data,
  input  logic [7:0]   comb_scale,
  input  logic [15:0]  comb_weight,

  output logic         comb_push,
  input  logic         comb_pop,
  output logic [127:0] comb_out_data
);

  localparam int LANES           = tdq_pkg::SLICE_LANES;
  localparam int LANES_PER_ADDER = LANES / ADDERS;
  localparam int PHASES          = LANES_PER_ADDER;
  localparam int PHASE_BITS      = (PHASES > 1) ? $clog2(PHASES) : 1;

  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  logic input_clk;

  tdq_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (comb_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  logic        input_valid;
  logic        input_beat;
  logic        input_last;
  logic [63:0] input_data;
  logic [7:0]  input_scale;
  logic [15:0] input_weight;

  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= comb_valid;
  end

  always_ff @(posedge input_clk) begin
    input_beat   <= comb_beat;
    input_last   <= comb_last;
    input_data   <= comb_data;
    input_scale  <= comb_scale;
    input_weight <= comb_weight;
  end

  // ----------------------------------------------------------------
  // Lane phase
  // ----------------------------------------------------------------

  // With four adders a beat is held for two cycles and each adder takes one
  // of its two lanes per cycle.
  logic                  product_enable;
  logic                  last_phase;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] product_phase;
  logic [PHASE_BITS-1:0] sum_phase;

  if (PHASES == 1) begin : g_single_phase
    assign phase          = '0;
    assign product_phase  = '0;
    assign sum_phase      = '0;
    assign product_enable = input_valid;
    assign last_phase     = input_valid;
  end else begin : g_phases
    always_ff @(posedge clk) begin
      if (!rst_n)
        phase <= '0;
      else if (product_enable)
        phase <= (phase == PHASE_BITS'(PHASES - 1)) ? '0 : phase + 1'b1;
    end

    always_ff @(posedge clk) begin
      product_phase <= phase;
      sum_phase     <= product_phase;
    end

    assign product_enable = input_valid || (phase != '0);
    assign last_phase     = (phase == PHASE_BITS'(PHASES - 1));
  end

  // ----------------------------------------------------------------
  // Block tracking
  // ----------------------------------------------------------------

  // Cleared by reset and by a block's last beat, so the next contribution
  // loads the accumulators instead of adding to them.
  logic block_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_open <= 1'b0;
    else if (last_phase && input_beat)
      block_open <= !input_last;
  end

  // ----------------------------------------------------------------
  // Product stage
  // ----------------------------------------------------------------

  logic product_clk;

  tdq_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_enable),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  logic        product_valid;
  logic        product_beat;
  logic        product_load;
  logic        product_last;
  logic [19:0] product_high [ADDERS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= product_enable;
  end

  always_ff @(posedge product_clk) begin
    product_beat <= input_beat;
    product_load <= !block_open;
    product_last <= input_last;
  end

  // The low 12 fraction bits of a product are always zero and are not stored.
  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_product
    logic [7:0]  element;
    logic [31:0] product;

    assign element = input_data[8 * (adder * LANES_PER_ADDER + phase) +: 8];

    tdq_fp8_product u_product (
      .element (element),
      .scale   (input_scale),
      .weight  (input_weight),
      .product (product)
    );

    always_ff @(posedge product_clk) begin
      product_high[adder] <= product[31:12];
    end
  end

  // ----------------------------------------------------------------
  // Adder stage tags
  // ----------------------------------------------------------------

  logic sum_valid;
  logic sum_beat;
  logic sum_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_beat <= product_beat;
    sum_last <= product_last;
  end

  // ----------------------------------------------------------------
  // Accumulators
  // ----------------------------------------------------------------

  // Every adder writes its lanes of one beat and phase in the same cycle, so
  // one clock gate serves each beat and phase.
  logic [31:0] accumulator [LANES][2];
  logic [31:0] sum [ADDERS];

  for (genvar beat = 0; beat < 2; beat++) begin : g_beat
    for (genvar lane_phase = 0; lane_phase < PHASES; lane_phase++) begin : g_phase
      logic accumulator_clk;

      tdq_clock_gate u_accumulator_gate (
        .clk     (clk),
        .enable  (sum_valid && (sum_beat == beat) && (sum_phase == PHASE_BITS'(lane_phase))),
        .scan_en (scan_en),
        .gclk    (accumulator_clk)
      );

      for (genvar adder = 0; adder < ADDERS; adder++) begin : g_lane
        logic [31:0] value;

        always_ff @(posedge accumulator_clk) begin
          value <= sum[adder];
        end

        assign accumulator[adder * LANES_PER_ADDER + lane_phase][beat] = value;
      end
    end
  end

  // ----------------------------------------------------------------
  // Adders
  // ----------------------------------------------------------------

  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    logic [31:0] addend;

    // The first contribution of a block adds to negative zero, which returns
    // the product unchanged, including a positive zero.
    assign addend = product_load ? FP32_NEGATIVE_ZERO
                                 : accumulator[adder * LANES_PER_ADDER + product_phase][product_beat];

    tdq_fp32_adder u_adder (
      .clk      (clk),
      .scan_en  (scan_en),
      .in_valid (product_valid),
      .a        (addend),
      .b        ({product_high[adder], 12'd0}),
      .sum      (sum[adder])
    );
  end

  // ----------------------------------------------------------------
  // Block results
  // ----------------------------------------------------------------

  // Beat 0 is rounded in the cycle after the last accumulator write of the
  // block and beat 1 one cycle later. The next block's writes reach each
  // accumulator only after it has been read.
  logic finish_beat0;
  logic finish_beat1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_beat0 <= 1'b0;
      finish_beat1 <= 1'b0;
    end else begin
      finish_beat0 <= sum_valid && sum_beat && sum_last && (sum_phase == PHASE_BITS'(PHASES - 1));
      finish_beat1 <= finish_beat0;
    end
  end

  logic [127:0] result_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    tdq_bf16_round u_round (
      .value   (accumulator[lane][finish_beat1]),
      .rounded (result_beat[16 * lane +: 16])
    );
  end

  // ----------------------------------------------------------------
  // Output buffer
  // ----------------------------------------------------------------

  logic result_push;

  assign result_push = finish_beat0 || finish_beat1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      comb_push <= 1'b0;
    else
      comb_push <= result_push;
  end

  tdq_combine_buffer #(
    .DEPTH (tdq_pkg::COMBINE_OUT_BEATS),
    .WIDTH (128)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_beat),
    .pop       (comb_pop),
    .head_data (comb_out_data)
  );

  // ----------------------------------------------------------------
  // Input protocol checks
  // ----------------------------------------------------------------

  // The expected beat exists only for the assertions, so synthesis removes it.
  logic expected_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      expected_beat <= 1'b0;
    else if (comb_valid)
      expected_beat <= !comb_beat;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) comb_valid |-> (comb_beat == expected_beat))
    else $error("combine beats out of order");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (comb_valid && comb_last) |-> comb_beat)
    else $error("comb_last on beat 0");

  if (PHASES > 1) begin : g_rate_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) comb_valid |=> !comb_valid)
      else $error("combine beats closer than the adders allow");
  end

endmodule
