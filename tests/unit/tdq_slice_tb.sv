// ------------------------------------------------------------------
// tdq_slice_tb.sv
// Slice smoke test through dispatch, egress and combine
// ------------------------------------------------------------------

module tdq_slice_tb;

  import tdq_pkg::*;

  localparam logic [2:0] SLICE_ID = 3'd3;
  localparam int         BLOCKS   = 3;
  localparam int         WATCHDOG = 4000;

  // one block outside this slice's scale rows, two inside
  localparam int BLOCK_SLOT [BLOCKS] = '{11, 100, 3};

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Slice
  // ----------------------------------------------------------------

  logic                  disp_valid;
  logic                  disp_beat;
  logic [SLOT_BITS-1:0]  disp_slot;
  logic [TAG_BITS-1:0]   disp_tag;
  logic [127:0]          disp_data;
  logic                  exp_valid;
  logic [7:0]            exp_max;
  logic                  scale_valid;
  logic [7:0]            scale_value;
  logic                  commit;
  logic                  cmd_valid [2];
  logic [SLOT_BITS-1:0]  cmd_slot [2];
  logic                  cmd_beat [2];
  logic                  egr_push [2];
  logic                  egr_pop [2];
  logic [63:0]           egr_data [2];
  logic [ENTRY_BITS-1:0] egr_entry [2];
  logic                  hold;
  logic                  comb_valid;
  logic                  comb_beat;
  logic                  comb_last;
  logic [63:0]           comb_data;
  logic [7:0]            comb_scale;
  logic [15:0]           comb_weight;
  logic                  comb_push;
  logic                  comb_pop;
  logic [127:0]          comb_out_data;
  logic [3:0]            scan_out;

  tdq_slice u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .slice_id       (SLICE_ID),
    .disp_valid     (disp_valid),
    .disp_beat      (disp_beat),
    .disp_slot      (disp_slot),
    .disp_tag       (disp_tag),
    .disp_data      (disp_data),
    .exp_valid      (exp_valid),
    .exp_max        (exp_max),
    .scale_valid    (scale_valid),
    .scale_value    (scale_value),
    .commit         (commit),
    .cmd0_valid     (cmd_valid[0]),
    .cmd0_slot      (cmd_slot[0]),
    .cmd0_beat      (cmd_beat[0]),
    .cmd1_valid     (cmd_valid[1]),
    .cmd1_slot      (cmd_slot[1]),
    .cmd1_beat      (cmd_beat[1]),
    .cmd_store_high (1'b0),
    .egr0_push      (egr_push[0]),
    .egr0_pop       (egr_pop[0]),
    .egr0_data      (egr_data[0]),
    .egr0_entry     (egr_entry[0]),
    .egr1_push      (egr_push[1]),
    .egr1_pop       (egr_pop[1]),
    .egr1_data      (egr_data[1]),
    .egr1_entry     (egr_entry[1]),
    .hold           (hold),
    .comb_valid     (comb_valid),
    .comb_beat      (comb_beat),
    .comb_last      (comb_last),
    .comb_data      (comb_data),
    .comb_scale     (comb_scale),
    .comb_weight    (comb_weight),
    .comb_push      (comb_push),
    .comb_pop       (comb_pop),
    .comb_out_data  (comb_out_data)
  );

  // ----------------------------------------------------------------
  // Number formats
  // ----------------------------------------------------------------

  function automatic real power2(int exponent);
    real value;
    value = 1.0;
    for (int i = 0; i < exponent; i++)
      value = value * 2.0;
    for (int i = 0; i > exponent; i--)
      value = value / 2.0;
    return value;
  endfunction

  function automatic real round_even(real value);
    real whole;
    real fraction;
    whole    = $floor(value);
    fraction = value - whole;
    if ((fraction > 0.5) || ((fraction == 0.5) && ($rtoi(whole) % 2 == 1)))
      whole = whole + 1.0;
    return whole;
  endfunction

  function automatic int binade(real magnitude);
    int exponent;
    exponent = 0;
    while (magnitude >= power2(exponent + 1))
      exponent++;
    while (magnitude < power2(exponent))
      exponent--;
    return exponent;
  endfunction

  function automatic logic [7:0] e4m3_of(logic [15:0] element, logic [7:0] scale);
    logic        sign;
    real         magnitude;
    int          exponent;
    int          encoding;

    sign = element[15];
    if ((element[14:7] == 8'hFF) && (element[6:0] != 0))
      return {sign, 7'h7F};
    if (element[14:7] == 8'hFF)
      return {sign, 7'h7E};
    if (element[14:7] == 8'h00)
      return {sign, 7'h00};

    magnitude = (1.0 + element[6:0] / 128.0) * power2(int'(element[14:7]) - int'(scale));
    if (magnitude < power2(-6)) begin
      encoding = $rtoi(round_even(magnitude / power2(-9)));
    end else begin
      exponent = binade(magnitude);
      if (exponent > 8)
        return {sign, 7'h7E};
      encoding = ((exponent + 7) << 3) + $rtoi(round_even(magnitude / power2(exponent - 3))) - 8;
    end
    if (encoding > 'h7E)
      encoding = 'h7E;
    return {sign, 7'(encoding)};
  endfunction

  function automatic real e4m3_value(logic [7:0] code);
    real magnitude;
    if (code[6:3] == 0)
      magnitude = code[2:0] / 8.0 * power2(-6);
    else
      magnitude = (1.0 + code[2:0] / 8.0) * power2(int'(code[6:3]) - 7);
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] bf16_of(real value);
    logic sign;
    real  magnitude;
    int   exponent;
    int   encoding;
    sign      = (value < 0.0);
    magnitude = sign ? -value : value;
    if (magnitude == 0.0)
      return {sign, 15'h0000};
    exponent = binade(magnitude);
    encoding = ((exponent + 127) << 7) + $rtoi(round_even(magnitude / power2(exponent - 7))) - 128;
    return {sign, 15'(encoding)};
  endfunction

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  int passed;
  int failed;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Blocks
  // ----------------------------------------------------------------

  logic [127:0] block_beat [BLOCKS][2];
  logic [12:0]  block_tag [BLOCKS];
  logic [7:0]   block_exponent [BLOCKS];
  logic [7:0]   block_scale [BLOCKS];

  logic [31:0] random_state = 32'h1357_9BDF;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [15:0] random_element(int centre);
    logic [7:0] exponent;
    exponent = 8'(centre - 6 + int'(random32() % 10));
    return {random32() % 2 == 1, exponent, 7'(random32())};
  endfunction

  task automatic make_blocks();
    for (int block = 0; block < BLOCKS; block++) begin
      block_tag[block] = 13'(random32());
      for (int beat = 0; beat < 2; beat++)
        for (int lane = 0; lane < 8; lane++)
          block_beat[block][beat][16*lane +: 16] = random_element(120 + 4 * block);
    end

    // special values in the last block
    block_beat[2][0][15:0]   = 16'h7FC1;
    block_beat[2][0][31:16]  = 16'hFF80;
    block_beat[2][0][47:32]  = 16'h0042;
    block_beat[2][0][63:48]  = 16'h8000;
    block_beat[2][1][15:0]   = 16'h43FF;
    block_beat[2][1][31:16]  = 16'hC3E0;

    for (int block = 0; block < BLOCKS; block++) begin
      block_exponent[block] = 8'h00;
      for (int beat = 0; beat < 2; beat++)
        for (int lane = 0; lane < 8; lane++)
          if (block_beat[block][beat][16*lane+7 +: 8] > block_exponent[block])
            block_exponent[block] = block_beat[block][beat][16*lane+7 +: 8];
      if (block_exponent[block] < 8)
        block_scale[block] = 8'd0;
      else if (block_exponent[block] - 8 > 254)
        block_scale[block] = 8'd254;
      else
        block_scale[block] = block_exponent[block] - 8'd8;
    end
  endtask

  function automatic logic [63:0] expected_word(int block, int beat);
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[8*lane +: 8] = e4m3_of(block_beat[block][beat][16*lane +: 16], block_scale[block]);
    return word;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] expected_entry(int block);
    if (3'(BLOCK_SLOT[block]) == SLICE_ID)
      return {block_tag[block], block_scale[block]};
    return '0;
  endfunction

  // ----------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------

  logic [7:0] seen_exponent [$];
  int         commits;
  int         pushes [2];
  int         comb_pushes;

  always @(negedge clk) begin
    if (rst_n) begin
      if (exp_valid === 1'b1)
        seen_exponent.push_back(exp_max);
      if (commit === 1'b1)
        commits++;
      for (int port = 0; port < 2; port++)
        if (egr_push[port] === 1'b1)
          pushes[port]++;
      if (comb_push === 1'b1)
        comb_pushes++;
      check(hold === 1'b0, "hold asserted");
      check(scan_out === 4'b0000, "scan_out not tied low");
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  task automatic idle();
    disp_valid  = 1'b0;
    scale_valid = 1'b0;
    comb_valid  = 1'b0;
    comb_last   = 1'b0;
    comb_pop    = 1'b0;
    for (int port = 0; port < 2; port++) begin
      cmd_valid[port] = 1'b0;
      egr_pop[port]   = 1'b0;
    end
  endtask

  task automatic dispatch();
    for (int block = 0; block < BLOCKS; block++) begin
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge clk);
        disp_valid = 1'b1;
        disp_beat  = 1'(beat);
        disp_slot  = SLOT_BITS'(BLOCK_SLOT[block]);
        disp_tag   = block_tag[block];
        disp_data  = block_beat[block][beat];
      end
    end
    @(negedge clk);
    disp_valid = 1'b0;
  endtask

  task automatic answer_scales();
    for (int block = 0; block < BLOCKS; block++) begin
      while (seen_exponent.size() <= block)
        @(negedge clk);
      check(seen_exponent[block] === block_exponent[block],
            $sformatf("block %0d exp_max %h, expected %h", block, seen_exponent[block], block_exponent[block]));
      @(negedge clk);
      scale_valid = 1'b1;
      scale_value = block_scale[block];
      @(negedge clk);
      scale_valid = 1'b0;
    end
  endtask

  // port 0 reads blocks 0 and 2, port 1 reads blocks 1 and 0 a cycle later
  task automatic egress();
    int order [2][2];
    int expected_block [2][$];
    int expected_beat [2][$];

    order = '{'{0, 2}, '{1, 0}};

    for (int step = 0; step < 5; step++) begin
      @(negedge clk);
      idle();
      for (int port = 0; port < 2; port++) begin
        int index;
        index = step - port;
        if ((index >= 0) && (index < 4)) begin
          cmd_valid[port] = 1'b1;
          cmd_slot[port]  = SLOT_BITS'(BLOCK_SLOT[order[port][index / 2]]);
          cmd_beat[port]  = 1'(index % 2);
          expected_block[port].push_back(order[port][index / 2]);
          expected_beat[port].push_back(index % 2);
        end
      end
    end
    @(negedge clk);
    idle();

    while ((expected_block[0].size() > 0) || (expected_block[1].size() > 0)) begin
      @(negedge clk);
      idle();
      for (int port = 0; port < 2; port++) begin
        if ((expected_block[port].size() > 0) && (pushes[port] > 4 - expected_block[port].size()) &&
            (random32() % 3 != 0)) begin
          int block;
          int beat;
          block = expected_block[port].pop_front();
          beat  = expected_beat[port].pop_front();
          check(egr_data[port] === expected_word(block, beat),
                $sformatf("egr%0d_data %h, expected %h (block %0d beat %0d)",
                          port, egr_data[port], expected_word(block, beat), block, beat));
          check(egr_entry[port] === expected_entry(block),
                $sformatf("egr%0d_entry %h, expected %h (block %0d)",
                          port, egr_entry[port], expected_entry(block), block));
          egr_pop[port] = 1'b1;
        end
      end
    end
    @(negedge clk);
    idle();
  endtask

  // block A has one contribution, block B two with different weights
  task automatic combine();
    logic [63:0] contribution [3][2];
    logic [15:0] weight [3];
    logic [7:0]  scale [3];
    real         sum [2][8];
    logic [127:0] expected [4];

    weight = '{16'h3F80, 16'h3F80, 16'h4000};
    scale  = '{8'd127, 8'd127, 8'd126};

    for (int item = 0; item < 3; item++)
      for (int beat = 0; beat < 2; beat++)
        for (int lane = 0; lane < 8; lane++)
          contribution[item][beat][8*lane +: 8] = {random32() % 2 == 1, 4'(random32() % 15), 3'(random32())};

    for (int beat = 0; beat < 2; beat++)
      for (int lane = 0; lane < 8; lane++) begin
        sum[0][lane] = e4m3_value(contribution[0][beat][8*lane +: 8]);
        sum[1][lane] = e4m3_value(contribution[1][beat][8*lane +: 8])
                     + 2.0 * power2(-1) * e4m3_value(contribution[2][beat][8*lane +: 8]);
        expected[beat][16*lane +: 16]     = bf16_of(sum[0][lane]);
        expected[2 + beat][16*lane +: 16] = bf16_of(sum[1][lane]);
      end

    for (int item = 0; item < 3; item++)
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge clk);
        idle();
        comb_valid  = 1'b1;
        comb_beat   = 1'(beat);
        comb_last   = (beat == 1) && (item != 1);
        comb_data   = contribution[item][beat];
        comb_scale  = scale[item];
        comb_weight = weight[item];
      end
    @(negedge clk);
    idle();

    for (int beat = 0; beat < 4; beat++) begin
      while (comb_pushes <= beat)
        @(negedge clk);
      check(comb_out_data === expected[beat],
            $sformatf("comb_out_data beat %0d %h, expected %h", beat, comb_out_data, expected[beat]));
      comb_pop = 1'b1;
      @(negedge clk);
      comb_pop = 1'b0;
    end
  endtask

  // ----------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------

  initial begin
    #(WATCHDOG * 10);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    idle();
    rst_n = 1'b0;
    make_blocks();
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    fork
      dispatch();
      answer_scales();
    join

    while (commits < BLOCKS)
      @(negedge clk);
    repeat (2) @(negedge clk);
    check(commits == BLOCKS, $sformatf("%0d commits for %0d blocks", commits, BLOCKS));

    egress();
    check((pushes[0] == 4) && (pushes[1] == 4), $sformatf("pushes %0d and %0d, expected 4 each", pushes[0], pushes[1]));

    combine();
    repeat (4) @(negedge clk);
    check(comb_pushes == 4, $sformatf("%0d combine beats, expected 4", comb_pushes));

    $display("tdq_slice_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("slice checks failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
