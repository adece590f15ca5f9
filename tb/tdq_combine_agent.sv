// ------------------------------------------------------------------
// tdq_combine_agent.sv
// Combine stream driver and output checker
// ------------------------------------------------------------------

module tdq_combine_agent (
  input  logic          clk,

  output logic          comb_in_valid,
  input  logic          comb_in_ready,
  output logic [511:0]  comb_in_data,
  output logic [7:0]    comb_in_scale,
  output logic [15:0]   comb_in_weight,
  output logic          comb_in_last,

  input  logic          comb_out_valid,
  output logic          comb_out_ready,
  input  logic [1023:0] comb_out_data,
  input  logic          comb_out_last
);

  import tdq_tb_pkg::*;
  import tdq_tb_formats::*;

  combine_block_t block;
  bit             active       = 0;
  bit             accepted     = 0;
  int             beat_index   = 0;
  bit             negative_zeros;
  logic [7:0]     previous_scale;
  logic [15:0]    previous_weight;
  logic [511:0]   saved_data   [2];
  logic [7:0]     saved_scale  [2];
  logic [15:0]    saved_weight [2];
  int             gap_kind;
  logic [7:0]     gap_scale    [2];
  logic [511:0]   large_data   [2];
  logic [7:0]     large_scale  [2];
  logic [15:0]    large_weight [2];
  int             tie_kind;
  int             tie_blocks   = 0;
  int             tie_variant;
  int             tie_base;
  logic [63:0]    tie_signs;
  int             local_epoch  = 0;

  logic [31:0]    accumulator  [128];
  int             taken_index  = 0;
  longint         taken_edge   = -2;
  int             blocks_in    = 0;
  int             blocks_out   = 0;
  bit             out_waiting  = 0;
  logic [1024:0]  out_held;

  initial begin
    comb_in_valid  = 1'b0;
    comb_in_data   = '0;
    comb_in_scale  = '0;
    comb_in_weight = '0;
    comb_in_last   = 1'b0;
    comb_out_ready = 1'b0;
    combine_beats_taken = 0;
    combine_first_edge  = -1;
    combine_last_edge   = -1;
  end

  // ----------------------------------------------------------------
  // Beat contents
  // ----------------------------------------------------------------

  function automatic logic [7:0] random_e4m3(bit specials);
    logic [7:0] value;
    value = 8'($urandom);
    if (specials) begin
      if (chance(10))
        value = {1'($urandom), 7'h00};
      else if (chance(10))
        value = {1'($urandom), 4'h0, 3'($urandom)};
    end else if (value[6:0] == 7'h7F) begin
      value[6:0] = 7'h7E;
    end
    return value;
  endfunction

  function automatic logic [7:0] special_scale();
    case (random_range(0, 7))
      0:       return 8'h00;
      1:       return 8'h01;
      2:       return 8'hFE;
      3:       return chance(30) ? 8'hFF : 8'h7F;
      4:       return 8'(random_range(200, 253));
      5:       return 8'(random_range(2, 40));
      default: return 8'(random_range(110, 140));
    endcase
  endfunction

  function automatic logic [15:0] special_weight();
    case (random_range(0, 11))
      0:       return 16'h0000;
      1:       return 16'h8000;
      2:       return {1'($urandom), 8'h00, 7'(random_range(1, 127))};
      3:       return {1'($urandom), 8'hFF, 7'h00};
      4:       return {1'($urandom), 8'hFF, 7'(random_range(1, 127))};
      5:       return {1'($urandom), 8'hFE, 7'($urandom)};
      6:       return {1'($urandom), 8'h01, 7'($urandom)};
      default: return random_bf16(127, 20);
    endcase
  endfunction

  // Products 8 to 30 or 60 to 92 binades apart meet in the accumulator,
  // the large one first (kind 0) or second (kind 1), and the large one
  // is then taken away again, so the rounding of the first sum and any
  // part of the small one kept show in the result. Kind 2 adds three
  // products near the top of the FP32 range, so some sums overflow.
  function automatic void make_gap_beat(int contribution);
    bit large_product;
    int half;

    half          = beat_index % 2;
    large_product = gap_kind == 2 || contribution == 2 || (contribution == 0) == (gap_kind == 0);

    if (contribution == 2 && gap_kind != 2) begin
      comb_in_data   = large_data[half];
      comb_in_scale  = large_scale[half];
      comb_in_weight = large_weight[half] ^ 16'h8000;
      return;
    end

    for (int j = 0; j < 64; j++)
      comb_in_data[8*j +: 8] = random_e4m3(0);
    if (half == 1) begin
      comb_in_scale  = previous_scale;
      comb_in_weight = previous_weight;
    end else begin
      comb_in_scale  = gap_scale[large_product ? 0 : 1];
      comb_in_weight = {gap_kind == 2 ? 1'b0 : 1'($urandom), 8'(random_range(125, 129)), 7'($urandom)};
    end
    if (large_product) begin
      large_data[half]   = comb_in_data;
      large_scale[half]  = comb_in_scale;
      large_weight[half] = comb_in_weight;
    end
  endfunction

  // Exact cases of the FP32 accumulation. Each kind ends by taking its
  // large products away again, so the rounding of the sum before shows in
  // the BF16 result. The kinds are:
  //   0  A = 1.0625 x 2^e, B below the guard of C, C = 2^(e+20), -C: A puts
  //      C + A + B on a tie, which only B's sticky bit breaks upwards
  //   1  L, a 9-bit product 16 binades below L on a tie, -L: down to even
  //   2  the same 17 binades below L
  //   3  the same 16 binades below L with an odd last bit: up to even
  //   4  1.5 x 2^-126, -2^-126, then a product on a BF16 tie: the
  //      difference must flush to zero, or the tie rounds upwards
  //   5  A = 2^e, B = 2^(e-24+d), C = 2^(e+d), -C, -A: B is the guard bit
  //      of the sum with C, a tie to even, so the result is +0
  // In kinds 0 and 5 the element's position picks a power of two for B,
  // and in kind 5 for C too, which moves B's bit over the sticky and
  // guard positions.
  function automatic void make_tie_beat(int contribution);
    int          power;
    int          base_b;
    logic [6:0]  magnitude;
    logic [7:0]  scale;
    logic [15:0] weight;
    bit          spread;

    magnitude = 7'h38;
    weight    = 16'h3F80;
    spread    = 0;
    case (tie_kind)
      0: begin
        scale = 8'(tie_base + 20);
        if (contribution == 0) begin
          scale  = 8'(tie_base);
          weight = 16'h3F88;
        end else if (contribution == 1) begin
          scale  = 8'(tie_base - 17 + 3 * tie_variant);
          spread = 1;
        end else if (contribution == 3) begin
          weight = 16'hBF80;
        end
      end
      4: begin
        scale = 8'd1;
        if (contribution == 0) begin
          magnitude = 7'h3C;
        end else if (contribution == 1) begin
          weight = 16'hBF80;
        end else begin
          scale     = 8'd0;
          magnitude = 7'h3C;
          weight    = 16'h3FAE;
        end
      end
      5: begin
        base_b = tie_base - 17 + 7 * tie_variant;
        scale  = 8'(base_b + 24);
        spread = 1;
        if (contribution == 0 || contribution == 4) begin
          scale  = 8'(tie_base);
          spread = 0;
        end else if (contribution == 1) begin
          scale = 8'(base_b);
        end
        if (contribution >= 3)
          weight = 16'hBF80;
      end
      default: begin
        scale = 8'(tie_base + ((tie_kind == 2) ? 18 : 17));
        if (contribution == 1) begin
          scale     = 8'(tie_base);
          magnitude = 7'h3C;
          case (tie_kind)
            1:       weight = 16'h3FAE;
            2:       weight = 16'h3FAC;
            default: weight = 16'h3FB2;
          endcase
        end else if (contribution == 2) begin
          weight = 16'hBF80;
        end
      end
    endcase

    for (int j = 0; j < 64; j++) begin
      power = ((j / 8) + 8 * (beat_index % 2)) % 15;
      comb_in_data[8*j +: 8] = {tie_signs[j], spread ? {4'(power + 1), 3'b000} : magnitude};
    end
    comb_in_scale  = scale;
    comb_in_weight = weight;
  endfunction

  function automatic void make_beat();
    int contribution;
    bit second;

    contribution = beat_index / 2;
    second       = beat_index % 2 == 1;

    if (block.mode == COMBINE_GAP) begin
      make_gap_beat(contribution);
    end else if (block.mode == COMBINE_TIE) begin
      make_tie_beat(contribution);
    end else if (block.mode == COMBINE_CANCEL && contribution % 2 == 1 && !negative_zeros) begin
      // the same contribution again with the opposite weight
      comb_in_data   = saved_data[beat_index % 2];
      comb_in_scale  = saved_scale[beat_index % 2];
      comb_in_weight = saved_weight[beat_index % 2] ^ 16'h8000;
    end else begin
      for (int j = 0; j < 64; j++)
        comb_in_data[8*j +: 8] = negative_zeros ? 8'h80 : random_e4m3(block.mode == COMBINE_SPECIAL);
      if (second && !chance(10)) begin
        comb_in_scale  = previous_scale;
        comb_in_weight = previous_weight;
      end else if (block.mode == COMBINE_SPECIAL) begin
        comb_in_scale  = special_scale();
        comb_in_weight = special_weight();
      end else begin
        comb_in_scale  = 8'(random_range(118, 136));
        comb_in_weight = negative_zeros ? 16'h3F80 : random_bf16(127, 4);
      end
    end

    previous_scale               = comb_in_scale;
    previous_weight              = comb_in_weight;
    saved_data[beat_index % 2]   = comb_in_data;
    saved_scale[beat_index % 2]  = comb_in_scale;
    saved_weight[beat_index % 2] = comb_in_weight;

    // comb_in_last on a first beat must be ignored
    if (second)
      comb_in_last = beat_index == 2 * block.contributions - 1;
    else
      comb_in_last = block.mode == COMBINE_SPECIAL && chance(20);
  endfunction

  // ----------------------------------------------------------------
  // Accumulation of accepted beats
  // ----------------------------------------------------------------

  function automatic void take_beat();
    int            half;
    logic [31:0]   product;
    combine_beat_t result;

    if (tdq_pkg::COMBINE_ADDERS == 4 && taken_edge == cycle - 1)
      fail("combine input taken in two consecutive cycles with four adders");
    taken_edge = cycle;
    if (combine_first_edge < 0)
      combine_first_edge = cycle;
    combine_last_edge = cycle;
    combine_beats_taken++;

    half = taken_index % 2;
    for (int j = 0; j < 64; j++) begin
      product = combine_product(comb_in_data[8*j +: 8], comb_in_scale, comb_in_weight);
      if (taken_index < 2)
        accumulator[64*half + j] = product;
      else
        accumulator[64*half + j] = fp32_add(accumulator[64*half + j], product);
    end
    taken_index++;

    if (comb_in_last && half == 1) begin
      for (int beat = 0; beat < 2; beat++) begin
        for (int j = 0; j < 64; j++)
          result.data[16*j +: 16] = to_bf16(accumulator[64*beat + j]);
        result.last = beat == 1;
        combine_expected.push_back(result);
      end
      taken_index = 0;
    end
  endfunction

  function automatic void check_output();
    combine_beat_t expected;
    string         text;

    expected = combine_expected.pop_front();
    text     = "";
    if (comb_out_data !== expected.data) begin
      for (int j = 0; j < 64; j++) begin
        if (comb_out_data[16*j +: 16] !== expected.data[16*j +: 16]) begin
          text = {text, $sformatf(" element %0d %h/%h", j, comb_out_data[16*j +: 16], expected.data[16*j +: 16])};
          break;
        end
      end
    end
    if (comb_out_last !== expected.last)
      text = {text, $sformatf(" last %b/%b", comb_out_last, expected.last)};
    if (text != "")
      fail($sformatf("combine output differs (seen/expected):%s", text));
    if (expected.last) begin
      count_combined++;
      total_combine_blocks++;
    end
  endfunction

  always @(posedge clk) begin
    int owed;

    if (core_reset_low) begin
      out_waiting = 0;
    end else begin
      if (out_waiting && (comb_out_valid !== 1'b1 || {comb_out_data, comb_out_last} !== out_held))
        fail("combine output dropped or changed before its transfer");
      out_waiting = comb_out_valid === 1'b1 && comb_out_ready !== 1'b1;
      out_held    = {comb_out_data, comb_out_last};
    end

    if (judging && local_epoch == core_epoch) begin
      owed = blocks_in - blocks_out;
      if (comb_out_valid === 1'b1 && combine_expected.size() == 0)
        fail("combine output valid with no block owed");
      else if (comb_out_valid === 1'b1 && comb_out_ready === 1'b1) begin
        if (comb_out_last === 1'b1)
          blocks_out++;
        check_output();
      end

      if (comb_in_valid === 1'b1 && comb_in_ready === 1'b1) begin
        if (owed >= 3)
          fail("combine beat taken while three blocks are owed");
        if (comb_in_last && taken_index % 2 == 1)
          blocks_in++;
        take_beat();
        accepted = 1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------

  always @(negedge clk) begin
    if (local_epoch != core_epoch) begin
      local_epoch   = core_epoch;
      active        = 0;
      accepted      = 0;
      comb_in_valid = 1'b0;
      taken_index   = 0;
      blocks_in     = 0;
      blocks_out    = 0;
    end

    comb_out_ready = !comb_out_stall && chance(comb_out_ready_pct);

    if (accepted) begin
      accepted      = 0;
      comb_in_valid = 1'b0;
      beat_index++;
      if (beat_index == 2 * block.contributions)
        active = 0;
    end

    if (!comb_in_valid) begin
      if (!active && combine_plan.size() > 0) begin
        block          = combine_plan.pop_front();
        active         = 1;
        beat_index     = 0;
        negative_zeros = block.mode == COMBINE_CANCEL && chance(25);
        if (block.mode == COMBINE_GAP) begin
          gap_kind     = random_range(0, 2);
          gap_scale[0] = 8'((gap_kind == 2) ? random_range(245, 254) : random_range(150, 200));
          gap_scale[1] = gap_scale[0] - 8'(chance(50) ? random_range(60, 92) : random_range(8, 30));
        end
        if (block.mode == COMBINE_TIE) begin
          tie_kind            = tie_blocks % 6;
          tie_variant         = (tie_blocks / 6) % 2;
          tie_base            = random_range(40, 200);
          tie_signs           = {$urandom, $urandom};
          block.contributions = (tie_kind == 5) ? 5 : (tie_kind == 0) ? 4 : 3;
          tie_blocks++;
        end
      end
      if (active && !chance(comb_gap_pct)) begin
        make_beat();
        comb_in_valid = 1'b1;
      end
    end
    combine_active = active;
  end

endmodule
