// ------------------------------------------------------------------
// tdq_fp32_adder_tb.sv
// FP32 adder against an exact-sum reference
// ------------------------------------------------------------------

module tdq_fp32_adder_tb;

  localparam int RANDOM_PAIRS = 200000;
  localparam int FIXED_BITS   = 288;
  localparam int TIMEOUT      = 2000000;

  logic        clk = 1'b0;
  logic        in_valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  always #5 clk = ~clk;

  tdq_fp32_adder u_dut (
    .clk      (clk),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .a        (a),
    .b        (b),
    .sum      (sum)
  );

  // ----------------------------------------------------------------
  // Reference sum
  // ----------------------------------------------------------------

  // Both operands become integers in units of 2^-149, the exact sum is formed
  // and then rounded once, so no guard-bit reasoning is shared with the RTL.
  function automatic logic [31:0] reference_sum(logic [31:0] x, logic [31:0] y);
    logic                         x_nan;
    logic                         y_nan;
    logic                         x_inf;
    logic                         y_inf;
    logic signed [FIXED_BITS-1:0] x_fixed;
    logic signed [FIXED_BITS-1:0] y_fixed;
    logic signed [FIXED_BITS-1:0] total;
    logic        [FIXED_BITS-1:0] magnitude;
    logic        [FIXED_BITS-1:0] quotient;
    logic        [FIXED_BITS-1:0] remainder;
    logic        [FIXED_BITS-1:0] half;
    logic                         sign;
    int                           top;
    int                           shift;
    int                           exponent;

    x_nan = (x[30:23] == 8'hFF) && (x[22:0] != 0);
    y_nan = (y[30:23] == 8'hFF) && (y[22:0] != 0);
    x_inf = (x[30:0] == 31'h7F80_0000);
    y_inf = (y[30:0] == 31'h7F80_0000);

    if (x_nan || y_nan || (x_inf && y_inf && (x[31] != y[31])))
      return 32'h7FC0_0000;
    if (x_inf)
      return x;
    if (y_inf)
      return y;

    x_fixed = '0;
    y_fixed = '0;
    if (x[30:23] != 0)
      x_fixed = FIXED_BITS'({1'b1, x[22:0]}) << (x[30:23] - 1);
    if (y[30:23] != 0)
      y_fixed = FIXED_BITS'({1'b1, y[22:0]}) << (y[30:23] - 1);
    if (x[31])
      x_fixed = -x_fixed;
    if (y[31])
      y_fixed = -y_fixed;
    total = x_fixed + y_fixed;

    if (total == 0) begin
      if ((x[30:23] == 0) && (y[30:23] == 0))
        return {x[31] & y[31], 31'd0};
      return 32'd0;
    end

    sign      = total[FIXED_BITS-1];
    magnitude = sign ? -total : total;
    top       = 0;
    for (int index = 0; index < FIXED_BITS; index++) begin
      if (magnitude[index])
        top = index;
    end

    // below the smallest normal the result is flushed
    if (top < 23)
      return {sign, 31'd0};

    shift     = top - 23;
    quotient  = magnitude >> shift;
    remainder = magnitude - (quotient << shift);
    half      = (shift == 0) ? '0 : (FIXED_BITS'(1) << (shift - 1));
    if ((shift != 0) && ((remainder > half) || ((remainder == half) && quotient[0])))
      quotient = quotient + 1;
    if (quotient[24]) begin
      quotient = quotient >> 1;
      shift    = shift + 1;
    end

    exponent = shift + 1;
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, exponent[7:0], quotient[22:0]};
  endfunction

  // ----------------------------------------------------------------
  // Operand generation
  // ----------------------------------------------------------------

  logic [31:0] corners [$];

  initial begin
    corners = '{
      32'h0000_0000, 32'h8000_0000, 32'h0080_0000, 32'h8080_0000,
      32'h0080_0001, 32'h8080_0001, 32'h00FF_FFFF, 32'h80FF_FFFF,
      32'h0100_0000, 32'h8100_0000, 32'h3F80_0000, 32'hBF80_0000,
      32'h3F80_0001, 32'hBF80_0001, 32'h3F7F_FFFF, 32'hBF7F_FFFF,
      32'h3FC0_0000, 32'hBFC0_0000, 32'h3400_0000, 32'hB400_0000,
      32'h3380_0000, 32'hB380_0000, 32'h3300_0000, 32'h4B80_0000,
      32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F00_0000, 32'hFF00_0000,
      32'h7F7F_FFFE, 32'h7E80_0000, 32'h7F80_0000, 32'hFF80_0000,
      32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'h0080_0002,
      32'h4000_0001, 32'hC07F_FFFF
    };
  end

  function automatic logic [31:0] random_operand();
    logic [31:0] value;

    value = $urandom;
    if (value[30:23] == 8'h00)
      value[22:0] = 23'd0;
    return value;
  endfunction

  // Returns an operand near x: same or adjacent exponent, a few ulps, or a
  // small exponent offset, to reach cancellation, ties and carries.
  function automatic logic [31:0] near_operand(logic [31:0] x);
    logic [31:0] value;
    int          choice;
    int          offset;

    value  = x;
    choice = $urandom_range(0, 5);
    case (choice)
      0: value[22:0] = value[22:0] + 23'($urandom_range(0, 3)) - 23'd1;
      1: value[31]   = ~value[31];
      2: begin
        offset          = $urandom_range(0, 30);
        value[30:23]    = (value[30:23] > offset) ? value[30:23] - 8'(offset) : 8'd1;
        value[31]       = $urandom;
      end
      3: begin
        value[31]       = ~value[31];
        value[30:23]    = (value[30:23] > 1) ? value[30:23] - 8'd1 : value[30:23];
        value[22:0]     = $urandom;
      end
      4: begin
        offset          = $urandom_range(22, 27);
        value[30:23]    = (value[30:23] > offset) ? value[30:23] - 8'(offset) : 8'd1;
        value[22:0]     = {$urandom_range(0, 1) ? 23'h40_0000 : 23'h00_0000}
                        | 23'($urandom_range(0, 1));
        value[31]       = $urandom;
      end
      default: value[22:0] = $urandom;
    endcase
    if (value[30:23] == 8'hFF)
      value[30:23] = 8'hFE;
    if (value[30:23] == 8'h00)
      value[22:0] = 23'd0;
    return value;
  endfunction

  // ----------------------------------------------------------------
  // Driver and checker
  // ----------------------------------------------------------------

  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
  } check_t;

  check_t pending [$];
  int     checks      = 0;
  int     failures    = 0;
  int     file_checks = 0;

  task automatic apply(logic [31:0] x, logic [31:0] y, logic [31:0] expected);
    check_t entry;

    @(negedge clk);
    a        = x;
    b        = y;
    in_valid = 1'b1;
    entry.a        = x;
    entry.b        = y;
    entry.expected = expected;
    pending.push_back(entry);
    if ($urandom_range(0, 15) == 0) begin
      @(negedge clk);
      in_valid = 1'b0;
      a        = $urandom;
      b        = $urandom;
    end
  endtask

  // The sum appears after the edge that took the operands and stays until
  // the next valid operands are taken.
  logic [31:0] held_sum;

  always @(posedge clk) begin
    if (!in_valid) begin
      #1;
      if ((checks != 0) && (sum !== held_sum)) begin
        failures++;
        if (failures <= 20)
          $display("MISMATCH sum changed without in_valid: %08h to %08h", held_sum, sum);
      end
    end else begin
      #1;
      held_sum = sum;
      if (pending.size() != 0) begin
        check_t entry;

        entry = pending.pop_front();
        checks++;
        if (sum !== entry.expected) begin
          failures++;
          if (failures <= 20)
            $display("MISMATCH %08h + %08h: got %08h expected %08h", entry.a, entry.b, sum, entry.expected);
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $display("BENCH FAIL");
    $error("tdq_fp32_adder_tb timed out after %0d cycles", TIMEOUT);
    $finish;
  end

  initial begin
    string       vector_file;
    int          handle;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int          seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    in_valid = 1'b0;
    a        = '0;
    b        = '0;
    repeat (2) @(negedge clk);

    foreach (corners[i]) begin
      foreach (corners[j])
        apply(corners[i], corners[j], reference_sum(corners[i], corners[j]));
    end

    for (int count = 0; count < RANDOM_PAIRS; count++) begin
      x = random_operand();
      y = ($urandom_range(0, 3) == 0) ? random_operand() : near_operand(x);
      if ($urandom_range(0, 1) == 1)
        apply(x, y, reference_sum(x, y));
      else
        apply(y, x, reference_sum(y, x));
    end

    // Optional vectors "a b sum" in hex check the reference as well.
    if ($value$plusargs("vectors=%s", vector_file)) begin
      handle = $fopen(vector_file, "r");
      if (handle == 0) begin
        $error("cannot open %s", vector_file);
        failures++;
      end else begin
        while ($fscanf(handle, "%h %h %h\n", x, y, z) == 3) begin
          file_checks++;
          if (reference_sum(x, y) !== z) begin
            failures++;
            if (failures <= 20)
              $display("REFERENCE MISMATCH %08h + %08h: reference %08h file %08h", x, y, reference_sum(x, y), z);
          end
          apply(x, y, z);
        end
        $fclose(handle);
        if (file_checks == 0) begin
          $error("no vectors in %s", vector_file);
          failures++;
        end
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (3) @(negedge clk);

    if (pending.size() != 0) begin
      $error("%0d sums never checked", pending.size());
      failures++;
    end
    $display("tdq_fp32_adder_tb: %0d checks, %0d from file, %0d failures", checks, file_checks, failures);
    if ((failures != 0) || (checks == 0)) begin
      $display("BENCH FAIL");
      $error("tdq_fp32_adder_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
