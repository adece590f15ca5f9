// ------------------------------------------------------------------
// tdq_combine_tb.sv
// Combine unit of all eight slices against model vectors
// ------------------------------------------------------------------

module tdq_combine_tb;

  parameter int ADDERS = tdq_pkg::COMBINE_ADDERS;

  localparam int SLICES        = tdq_pkg::SLICES;
  localparam int OUT_BEATS     = tdq_pkg::COMBINE_OUT_BEATS;
  localparam int BLOCK_SPACE   = OUT_BEATS / 2;
  localparam int MAX_WORDS     = 8192;
  localparam int REPLAY_BLOCKS = 12;
  localparam int TIMEOUT       = 400000;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ----------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------

  logic              comb_valid;
  logic              comb_beat;
  logic              comb_last;
  logic [511:0]      comb_data;
  logic [7:0]        comb_scale;
  logic [15:0]       comb_weight;
  logic              comb_pop;
  logic [SLICES-1:0] comb_push;
  logic [1023:0]     comb_out_data;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    tdq_combine #(
      .ADDERS (ADDERS)
    ) u_dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .comb_valid    (comb_valid),
      .comb_beat     (comb_beat),
      .comb_last     (comb_last),
      .comb_data     (comb_data[64 * slice +: 64]),
      .comb_scale    (comb_scale),
      .comb_weight   (comb_weight),
      .comb_push     (comb_push[slice]),
      .comb_pop      (comb_pop),
      .comb_out_data (comb_out_data[128 * slice +: 128])
    );
  end

  // ----------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------

  logic [1023:0] words [MAX_WORDS];
  int            block_count;
  int            block_start [$];

  // Output beats and the index of the block each belongs to, in order.
  logic [1023:0] expected_beat [$];
  int            expected_block [$];

  int failures      = 0;
  int checked_beats = 0;
  int sent_blocks   = 0;
  int sent_beats    = 0;

  task automatic load_vectors();
    string file_name;
    int    position;
    int    contributions;

    if (!$value$plusargs("vectors=%s", file_name))
      file_name = "tests/cases/combine_vectors.hex";
    for (int index = 0; index < MAX_WORDS; index++)
      words[index] = 'x;
    $readmemh(file_name, words);

    block_count = int'(words[0]);
    if ((words[0] === 'x) || (block_count == 0)) begin
      $error("no blocks in %s", file_name);
      failures++;
      block_count = 0;
    end

    position = 1;
    for (int block = 0; block < block_count; block++) begin
      contributions = int'(words[position][3:0]);
      if ((contributions < 1) || (contributions > 8) || (words[position + 2 * contributions + 2] === 'x)) begin
        $error("vector file format at block %0d", block);
        failures++;
        block_count = block;
        break;
      end
      block_start.push_back(position);
      position += 2 * contributions + 3;
    end
  endtask

  // ----------------------------------------------------------------
  // Top side of the interface
  // ----------------------------------------------------------------

  // Blocks whose last beat was sent and whose results are not yet popped;
  // a last beat waits while this reaches the buffer space, as the top does.
  int reserved_blocks = 0;
  int available_beats = 0;
  int popped_beats    = 0;
  int gap_percent     = 30;
  int pop_percent     = 60;

  // A beat limit below the block's length leaves the block unfinished.
  task automatic send_block(int block, int beat_limit = 16);
    int            position;
    int            contributions;
    logic [1023:0] word;

    position      = block_start[block];
    contributions = int'(words[position][3:0]);

    for (int beat = 0; (beat < 2 * contributions) && (beat < beat_limit); beat++) begin
      word = words[position + 1 + beat];

      while (($urandom_range(0, 99) < gap_percent) || (word[536] && (reserved_blocks >= BLOCK_SPACE))) begin
        @(negedge clk);
      end

      comb_valid  = 1'b1;
      comb_data   = word[511:0];
      comb_scale  = word[519:512];
      comb_weight = word[535:520];
      comb_last   = word[536];
      comb_beat   = word[537];
      sent_beats++;
      if (word[536]) begin
        reserved_blocks++;
        expected_beat.push_back(words[position + 2 * contributions + 1]);
        expected_beat.push_back(words[position + 2 * contributions + 2]);
        expected_block.push_back(block);
        expected_block.push_back(block);
      end
      @(negedge clk);
      comb_valid = 1'b0;
      comb_data  = 'x;
      comb_last  = 1'bx;
      comb_beat  = 1'bx;

      // four adders take a beat every second cycle at most
      if (ADDERS < tdq_pkg::SLICE_LANES)
        @(negedge clk);
    end
    if (beat_limit >= 2 * contributions)
      sent_blocks++;
  endtask

  // ----------------------------------------------------------------
  // Result checking
  // ----------------------------------------------------------------

  int pushes_seen = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((comb_push !== {SLICES{1'b0}}) && (comb_push !== {SLICES{1'b1}})) begin
        $error("comb_push differs between slices: %b", comb_push);
        failures++;
      end

      // the edge that samples comb_pop takes the head
      if (comb_pop) begin
        if (expected_beat.size() == 0) begin
          $error("result popped that no block produced");
          failures++;
        end else begin
          logic [1023:0] expected;
          int            block;

          expected = expected_beat.pop_front();
          block    = expected_block.pop_front();
          checked_beats++;
          if (comb_out_data !== expected) begin
            failures++;
            if (failures <= 10) begin
              $display("MISMATCH block %0d beat %0d", block, popped_beats % 2);
              for (int element = 0; element < 64; element++) begin
                if (comb_out_data[16 * element +: 16] !== expected[16 * element +: 16])
                  $display("  element %0d: got %04h expected %04h", element,
                           comb_out_data[16 * element +: 16], expected[16 * element +: 16]);
              end
            end
          end
          popped_beats++;
          if (popped_beats % 2 == 0)
            reserved_blocks--;
        end
      end

      if (comb_push[0] === 1'b1) begin
        pushes_seen++;
        if (pushes_seen > popped_beats + expected_beat.size()) begin
          $error("result pushed that no block produced");
          failures++;
        end
      end
    end
  end

  // Pops are driven from a register, as in the top.
  always @(posedge clk) begin
    if (!rst_n) begin
      comb_pop        <= 1'b0;
      available_beats  = 0;
    end else begin
      available_beats = available_beats + (comb_push[0] === 1'b1) - (comb_pop === 1'b1);
      comb_pop       <= (available_beats > 0) && ($urandom_range(0, 99) < pop_percent);
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  task automatic reset_all();
    rst_n      = 1'b0;
    comb_valid = 1'b0;
    comb_beat  = 1'b0;
    comb_last  = 1'b0;
    repeat (4) @(negedge clk);
    expected_beat.delete();
    expected_block.delete();
    reserved_blocks = 0;
    pushes_seen     = 0;
    popped_beats    = 0;
    rst_n           = 1'b1;
    @(negedge clk);
  endtask

  task automatic drain();
    int timeout;

    timeout = 0;
    while ((expected_beat.size() != 0) && (timeout < 1000)) begin
      @(negedge clk);
      timeout++;
    end
    if (expected_beat.size() != 0) begin
      $error("%0d result beats never arrived", expected_beat.size());
      failures++;
    end
    repeat (8) @(negedge clk);
  endtask

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $display("BENCH FAIL");
    $error("tdq_combine_tb timed out after %0d cycles", TIMEOUT);
    $finish;
  end

  initial begin
    int block;
    int run_start_checks;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    comb_data   = '0;
    comb_scale  = '0;
    comb_weight = '0;
    load_vectors();
    reset_all();

    // every block with random gaps and back-pressure
    for (block = 0; block < block_count; block++)
      send_block(block);
    drain();
    $display("random gaps: %0d blocks, %0d beats checked", block_count, checked_beats);

    // full rate in, output always popped
    gap_percent = 0;
    pop_percent = 100;
    run_start_checks = checked_beats;
    for (block = 0; block < block_count; block++)
      send_block(block);
    drain();
    $display("full rate: %0d beats checked", checked_beats - run_start_checks);

    // full rate in, output often stalled
    pop_percent = 15;
    run_start_checks = checked_beats;
    for (block = 0; block < REPLAY_BLOCKS && block < block_count; block++)
      send_block(block);
    drain();
    $display("stalled output: %0d beats checked", checked_beats - run_start_checks);

    // reset inside a block, then the next contribution must load
    gap_percent = 0;
    pop_percent = 60;
    block = 0;
    while ((block < block_count) && (int'(words[block_start[block]][3:0]) < 2))
      block++;
    if (block == block_count) begin
      $error("no block with two contributions for the reset case");
      failures++;
    end else begin
      send_block(block, 3);
      reset_all();
      run_start_checks = checked_beats;
      for (block = 0; block < REPLAY_BLOCKS && block < block_count; block++)
        send_block(block);
      drain();
      $display("after reset: %0d beats checked", checked_beats - run_start_checks);
    end

    $display("tdq_combine_tb ADDERS=%0d: %0d blocks and %0d beats sent, %0d result beats checked, %0d failures",
             ADDERS, sent_blocks, sent_beats, checked_beats, failures);
    if ((failures != 0) || (checked_beats == 0) || (checked_beats != 2 * sent_blocks)) begin
      $display("BENCH FAIL");
      $error("tdq_combine_tb failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
