// ------------------------------------------------------------------
// tdq_exp_reduce.sv
// Eight-way exponent maximum and block scale
// ------------------------------------------------------------------

module tdq_exp_reduce
  import tdq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                block_done,
  input  logic [2:0]          block_owner,

  input  logic                exp_valid,
  input  logic [SLICES*8-1:0] exp_max,

  output logic                scale_valid,
  output logic [7:0]          scale_value,
  output logic                scale_next_valid,
  output logic [2:0]          scale_next_owner
);

  localparam int OWNER_DEPTH  = 4;
  localparam int SCALE_OFFSET = 8;

  // ----------------------------------------------------------------
  // Capture of the slice exponents
  // ----------------------------------------------------------------

  logic               capture_clk;
  logic               capture_valid_q;
  logic [7:0]         capture_q [SLICES];

  tdq_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (exp_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid_q <= 1'b0;
    else
      capture_valid_q <= exp_valid;
  end

  always_ff @(posedge capture_clk) begin
    for (int s = 0; s < SLICES; s++)
      capture_q[s] <= exp_max[s*8 +: 8];
  end

  // ----------------------------------------------------------------
  // Owner slice of each block waiting for its scale
  // ----------------------------------------------------------------

  // Blocks are answered in order, so a short queue of slot[2:0] values
  // pushed at each block's beat 1 names the slice that writes the scale.
  // The queue shifts towards entry 0, so the head comes from a flop.
  logic [2:0] owner_q [OWNER_DEPTH];
  logic [2:0] owner_count_q;
  logic [2:0] write_index;

  assign write_index = owner_count_q - 3'(capture_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      owner_count_q <= '0;
    else
      owner_count_q <= owner_count_q + 3'(block_done) - 3'(capture_valid_q);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < OWNER_DEPTH; i++) begin
      if (block_done && write_index == 3'(i))
        owner_q[i] <= block_owner;
      else if (capture_valid_q && i < OWNER_DEPTH - 1)
        owner_q[i] <= owner_q[i+1];
    end
  end

  assign scale_next_valid = capture_valid_q;
  assign scale_next_owner = owner_q[0];

  // ----------------------------------------------------------------
  // Maximum and scale
  // ----------------------------------------------------------------

  // All pairs are compared at once and the winner picks its own
  // pre-computed scale, which is shallower than a tree of compare and
  // select stages. Ties go to the lower slice.
  // The scale is clamped at 0 only. The largest exponent is 255, so
  // the result never exceeds 247 and the upper clamp at 254 is empty.
  logic [SLICES-1:0] largest;
  logic [7:0]        candidate [SLICES];
  logic [7:0]        scale;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      largest[s]   = 1'b1;
      candidate[s] = (capture_q[s] < 8'(SCALE_OFFSET)) ? 8'd0 : capture_q[s] - 8'(SCALE_OFFSET);
      for (int t = 0; t < SLICES; t++) begin
        if (t < s && capture_q[t] >= capture_q[s])
          largest[s] = 1'b0;
        if (t > s && capture_q[t] > capture_q[s])
          largest[s] = 1'b0;
      end
    end
  end

  always_comb begin
    scale = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (largest[s])
        scale = scale | candidate[s];
    end
  end

  logic       scale_valid_q;
  logic [7:0] scale_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scale_valid_q <= 1'b0;
    else
      scale_valid_q <= capture_valid_q;
  end

  always_ff @(posedge clk) begin
    scale_value_q <= scale;
  end

  assign scale_valid = scale_valid_q;
  assign scale_value = scale_value_q;

endmodule
