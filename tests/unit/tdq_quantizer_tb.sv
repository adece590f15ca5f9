// ------------------------------------------------------------------
// tdq_quantizer_tb.sv
// Unit testbench of the slice quantizer
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tdq_quantizer_tb;

  import tdq_pkg::*;

  localparam int BLOCK_ELEMENTS = 128;
  localparam int MAX_VECTORS    = 4096;
  localparam int TIMEOUT_CYCLES = 400000;

  // ------------------------------------------------------------------
  // Clock, reset and slice pins
  // ------------------------------------------------------------------

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        disp_valid = 1'b0;
  logic                        disp_beat = 1'b0;
  logic [SLOT_BITS-1:0]        disp_slot = '0;
  logic [TAG_BITS-1:0]         disp_tag = '0;
  logic [1023:0]               beat_data = '0;
  logic                        scale_valid = 1'b0;
  logic [7:0]                  scale_value = '0;

  logic [SLICES-1:0]           exp_valid;
  logic [7:0]                  exp_max [SLICES];
  logic [SLICES-1:0]           word_valid;
  logic [1:0]                  word_bank [SLICES];
  logic [ROW_BITS-1:0]         word_row [SLICES];
  logic [63:0]                 word_data [SLICES];
  logic [SLICES-1:0]           word_last;
  logic [SLICES-1:0]           scale_write_valid;
  logic [SCALE_ROW_BITS-1:0]   scale_write_row [SLICES];
  logic [ENTRY_BITS-1:0]       scale_write_entry [SLICES];

  always #0.5 clk = !clk;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    tdq_quantizer u_dut (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .slice_id          (3'(s)),
      .disp_valid        (disp_valid),
      .disp_beat         (disp_beat),
      .disp_slot         (disp_slot),
      .disp_tag          (disp_tag),
      .disp_data         (beat_data[128*s +: 128]),
      .scale_valid       (scale_valid),
      .scale_value       (scale_value),
      .exp_valid         (exp_valid[s]),
      .exp_max           (exp_max[s]),
      .word_valid        (word_valid[s]),
      .word_bank         (word_bank[s]),
      .word_row          (word_row[s]),
      .word_data         (word_data[s]),
      .word_last         (word_last[s]),
      .scale_write_valid (scale_write_valid[s]),
      .scale_write_row   (scale_write_row[s]),
      .scale_write_entry (scale_write_entry[s])
    );
  end

  // ------------------------------------------------------------------
  // Blocks and bookkeeping
  // ------------------------------------------------------------------

  typedef struct {
    logic [15:0]          element [BLOCK_ELEMENTS];
    logic [7:0]           code [BLOCK_ELEMENTS];
    logic [7:0]           slice_exp [SLICES];
    logic [7:0]           scale;
    logic                 scale_given;
    logic [SLOT_BITS-1:0] slot;
    logic [TAG_BITS-1:0]  tag;
  } block_t;

  block_t      blocks [$];
  int          send_queue [$];
  int          exp_queue [$];
  int          exp_cycle_queue [$];
  int          scale_at_cycle [int];
  int          write_at_cycle [int];
  int          word_at_cycle [int];

  longint      cycle = 0;
  int          checks = 0;
  int          errors = 0;
  int          round_trip = 3;
  int          gap_percent = 0;
  int          last_scale_cycle = -10;
  int          blocks_done = 0;
  int          file_blocks = 0;
  bit          stop_traffic = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // Reference conversion, by nearest representable value
  // ------------------------------------------------------------------

  function automatic real power_of_two(int exponent);
    real value;
    value = 1.0;
    for (int i = 0; i < exponent; i++)
      value = value * 2.0;
    for (int i = 0; i > exponent; i--)
      value = value / 2.0;
    return value;
  endfunction

  function automatic real e4m3_value(int code);
    int field;
    int fraction;
    field    = (code >> 3) & 15;
    fraction = code & 7;
    if (field == 0)
      return (real'(fraction) / 8.0) * power_of_two(-6);
    return (1.0 + real'(fraction) / 8.0) * power_of_two(field - 7);
  endfunction

  function automatic logic [7:0] reference_e4m3(logic [15:0] x, logic [7:0] scale);
    real value;
    real best_error;
    int  best;
    if (x[14:7] == 8'hFF)
      return (x[6:0] != 0) ? {x[15], 7'h7F} : {x[15], 7'h7E};
    if (x[14:7] == 8'h00)
      return {x[15], 7'h00};
    value      = (1.0 + real'(x[6:0]) / 128.0) * power_of_two(int'(x[14:7]) - int'(scale));
    best       = 0;
    best_error = value;
    for (int code = 1; code <= 8'h7E; code++) begin
      real distance;
      distance = value - e4m3_value(code);
      if (distance < 0.0)
        distance = -distance;
      if (distance < best_error || (distance == best_error && code % 2 == 0)) begin
        best       = code;
        best_error = distance;
      end
    end
    return {x[15], 7'(best)};
  endfunction

  function automatic logic [7:0] slice_maximum(block_t block, int s);
    logic [7:0] maximum;
    maximum = 0;
    for (int beat = 0; beat < 2; beat++)
      for (int i = 0; i < 8; i++)
        if (block.element[64*beat + 8*s + i][14:7] > maximum)
          maximum = block.element[64*beat + 8*s + i][14:7];
    return maximum;
  endfunction

  function automatic logic [7:0] scale_of(logic [7:0] maximum);
    if (maximum < 8)
      return 8'd0;
    return maximum - 8'd8;
  endfunction

  // ------------------------------------------------------------------
  // Block sources
  // ------------------------------------------------------------------

  function automatic logic [15:0] random_element(int centre, int spread);
    int choice;
    int exponent;
    choice   = $urandom_range(0, 99);
    exponent = centre - int'($urandom_range(0, spread));
    if (exponent < 0)
      exponent = 0;
    if (exponent > 254)
      exponent = 254;
    if (choice == 0)
      return {1'($urandom), 8'hFF, 7'($urandom_range(1, 127))};
    if (choice == 1)
      return {1'($urandom), 8'hFF, 7'd0};
    if (choice < 4)
      return {1'($urandom), 8'h00, 7'($urandom)};
    return {1'($urandom), 8'(exponent), 7'($urandom)};
  endfunction

  task automatic add_random_block(bit free_scale);
    block_t block;
    int     centre;
    int     spread;
    logic [7:0] maximum;
    centre = $urandom_range(0, 254);
    spread = $urandom_range(0, 3) == 0 ? 40 : $urandom_range(0, 14);
    for (int i = 0; i < BLOCK_ELEMENTS; i++)
      block.element[i] = random_element(centre, spread);
    maximum = 0;
    for (int s = 0; s < SLICES; s++) begin
      block.slice_exp[s] = slice_maximum(block, s);
      if (block.slice_exp[s] > maximum)
        maximum = block.slice_exp[s];
    end
    block.scale_given = free_scale;
    if (free_scale)
      block.scale = 8'($urandom_range(0, 254));
    else
      block.scale = scale_of(maximum);
    for (int i = 0; i < BLOCK_ELEMENTS; i++)
      block.code[i] = reference_e4m3(block.element[i], block.scale);
    block.slot = 9'($urandom);
    block.tag  = 13'($urandom);
    blocks.push_back(block);
    send_queue.push_back(blocks.size() - 1);
  endtask

  logic [1023:0] words [MAX_VECTORS];

  task automatic load_vector_file(string path);
    int count;
    for (int i = 0; i < MAX_VECTORS; i++)
      words[i] = 'x;
    $readmemh(path, words);
    if ($isunknown(words[0])) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    count = int'(words[0]);
    for (int b = 0; b < count; b++) begin
      block_t block;
      logic [1023:0] status;
      status = words[1 + 5*b + 2];
      for (int i = 0; i < 64; i++) begin
        block.element[i]      = words[1 + 5*b][16*i +: 16];
        block.element[64 + i] = words[1 + 5*b + 1][16*i +: 16];
        block.code[i]         = words[1 + 5*b + 3][8*i +: 8];
        block.code[64 + i]    = words[1 + 5*b + 4][8*i +: 8];
      end
      for (int s = 0; s < SLICES; s++)
        block.slice_exp[s] = status[16 + 8*s +: 8];
      block.scale       = status[7:0];
      block.scale_given = 1'b0;
      block.slot        = 9'($urandom);
      block.tag         = 13'($urandom);

      // the file and the testbench reference must agree
      for (int i = 0; i < BLOCK_ELEMENTS; i++) begin
        checks++;
        if (reference_e4m3(block.element[i], block.scale) !== block.code[i])
          fail($sformatf("vector block %0d element %0d: file %02x, reference %02x", b, i,
                         block.code[i], reference_e4m3(block.element[i], block.scale)));
      end
      blocks.push_back(block);
      send_queue.push_back(blocks.size() - 1);
    end
    file_blocks = count;
    $display("loaded %0d blocks from %s", count, path);
  endtask

  // ------------------------------------------------------------------
  // Dispatch driver
  // ------------------------------------------------------------------

  task automatic drive_beat(int index, int beat);
    disp_valid = 1'b1;
    disp_beat  = 1'(beat);
    disp_slot  = blocks[index].slot;
    disp_tag   = blocks[index].tag;
    for (int i = 0; i < 64; i++)
      beat_data[16*i +: 16] = blocks[index].element[64*beat + i];
  endtask

  task automatic idle_beat();
    disp_valid = 1'b0;
    disp_beat  = 1'($urandom);
    beat_data  = {32{32'($urandom)}};
  endtask

  initial begin : dispatch_driver
    forever begin
      @(negedge clk);
      if (!stop_traffic && rst_n && send_queue.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        int index;
        index = send_queue.pop_front();
        drive_beat(index, 0);
        while ($urandom_range(0, 99) < gap_percent) begin
          @(negedge clk);
          if (!rst_n)
            break;
          idle_beat();
        end
        if (rst_n) begin
          @(negedge clk);
          if (rst_n) begin
            drive_beat(index, 1);
            exp_queue.push_back(index);
            exp_cycle_queue.push_back(int'(cycle) + 2);
          end else begin
            idle_beat();
          end
        end else begin
          idle_beat();
        end
      end else begin
        idle_beat();
      end
    end
  end

  // ------------------------------------------------------------------
  // Top model: exponent reduction and scale return
  // ------------------------------------------------------------------

  initial begin : top_model
    forever begin
      @(negedge clk);
      if (!rst_n) begin
        scale_valid = 1'b0;
        continue;
      end

      // scale for this cycle
      if (scale_at_cycle.exists(int'(cycle))) begin
        int index;
        index       = scale_at_cycle[int'(cycle)];
        scale_valid = 1'b1;
        scale_value = blocks[index].scale;
        scale_at_cycle.delete(int'(cycle));
        write_at_cycle[int'(cycle) + 1] = index;
        word_at_cycle[int'(cycle) + 3]  = 2 * index;
        word_at_cycle[int'(cycle) + 4]  = 2 * index + 1;
      end else begin
        scale_valid = 1'b0;
        scale_value = 8'($urandom);
      end

      // exponents of a block
      if (exp_valid != '0) begin
        int         index;
        logic [7:0] maximum;
        int         when;
        checks++;
        if (exp_valid != '1)
          fail($sformatf("exp_valid not in lock-step: %b", exp_valid));
        if (exp_queue.size() == 0) begin
          fail("exp_valid without a block");
        end else begin
          index   = exp_queue.pop_front();
          when    = exp_cycle_queue.pop_front();
          checks++;
          if (when != int'(cycle))
            fail($sformatf("block %0d exp_valid in cycle %0d, expected %0d", index, cycle, when));
          maximum = 0;
          for (int s = 0; s < SLICES; s++) begin
            checks++;
            if (exp_max[s] !== blocks[index].slice_exp[s])
              fail($sformatf("block %0d slice %0d exp_max %02x, expected %02x", index, s,
                             exp_max[s], blocks[index].slice_exp[s]));
            if (exp_max[s] > maximum)
              maximum = exp_max[s];
          end
          if (!blocks[index].scale_given) begin
            checks++;
            if (scale_of(maximum) !== blocks[index].scale)
              fail($sformatf("block %0d scale %02x, expected %02x", index, scale_of(maximum),
                             blocks[index].scale));
          end
          when = int'(cycle) + round_trip - 1;
          if (when < last_scale_cycle + 2)
            when = last_scale_cycle + 2;
          last_scale_cycle     = when;
          scale_at_cycle[when] = index;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Word and scale write checks
  // ------------------------------------------------------------------

  initial begin : output_check
    forever begin
      @(negedge clk);
      #0.1;

      // scale macro write, owner only
      for (int s = 0; s < SLICES; s++) begin
        bit expected;
        int index;
        expected = 1'b0;
        index    = 0;
        if (write_at_cycle.exists(int'(cycle))) begin
          index    = write_at_cycle[int'(cycle)];
          expected = (blocks[index].slot[2:0] == 3'(s));
        end
        checks++;
        if (scale_write_valid[s] !== expected) begin
          fail($sformatf("slice %0d scale_write_valid %b, expected %b", s, scale_write_valid[s], expected));
        end else if (expected) begin
          checks++;
          if (scale_write_row[s] !== blocks[index].slot[8:3] ||
              scale_write_entry[s] !== {blocks[index].tag, blocks[index].scale})
            fail($sformatf("slice %0d scale write row %0d entry %06x, expected %0d %06x", s,
                           scale_write_row[s], scale_write_entry[s], blocks[index].slot[8:3],
                           {blocks[index].tag, blocks[index].scale}));
        end
      end
      if (write_at_cycle.exists(int'(cycle)))
        write_at_cycle.delete(int'(cycle));

      // store words
      for (int s = 0; s < SLICES; s++) begin
        bit expected;
        expected = word_at_cycle.exists(int'(cycle));
        checks++;
        if (word_valid[s] !== expected) begin
          fail($sformatf("slice %0d word_valid %b, expected %b", s, word_valid[s], expected));
        end else if (expected) begin
          int          index;
          int          beat;
          logic [63:0] data;
          index = word_at_cycle[int'(cycle)] / 2;
          beat  = word_at_cycle[int'(cycle)] % 2;
          for (int i = 0; i < 8; i++)
            data[8*i +: 8] = blocks[index].code[64*beat + 8*s + i];
          checks++;
          if (word_data[s] !== data)
            fail($sformatf("block %0d slice %0d word %0d data %016x, expected %016x", index, s, beat,
                           word_data[s], data));
          checks++;
          if (word_bank[s] !== {blocks[index].slot[0], 1'(beat)} ||
              word_row[s] !== blocks[index].slot[8:1] || word_last[s] !== 1'(beat))
            fail($sformatf("block %0d slice %0d word %0d bank %0d row %0d last %b", index, s, beat,
                           word_bank[s], word_row[s], word_last[s]));
        end
      end
      if (word_at_cycle.exists(int'(cycle))) begin
        if (word_at_cycle[int'(cycle)] % 2 == 1)
          blocks_done++;
        word_at_cycle.delete(int'(cycle));
      end
    end
  end

  // ------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------

  task automatic wait_drained();
    int limit;
    limit = 0;
    while ((send_queue.size() > 0 || exp_queue.size() > 0 || scale_at_cycle.size() > 0 ||
            word_at_cycle.size() > 0) && limit < 100000) begin
      @(negedge clk);
      limit++;
    end
    repeat (8) @(negedge clk);
  endtask

  // Reset moves just after the other processes have acted on the edge.
  task automatic reset_for(int length);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    send_queue.delete();
    exp_queue.delete();
    exp_cycle_queue.delete();
    scale_at_cycle.delete();
    write_at_cycle.delete();
    word_at_cycle.delete();
    last_scale_cycle = -10;
    repeat (length) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic random_phase(string name, int count, int trip, int gaps, bit free_scale);
    int start_count;
    start_count     = blocks_done;
    round_trip = trip;
    gap_percent = gaps;
    for (int i = 0; i < count; i++)
      add_random_block(free_scale);
    wait_drained();
    $display("%s: round trip %0d, gaps %0d%%, %0d blocks", name, trip, gaps, blocks_done - start_count);
    if (blocks_done - start_count != count)
      fail($sformatf("%s: %0d of %0d blocks written", name, blocks_done - start_count, count));
  endtask

  initial begin : main
    string path;
    int    seed;
    int    start_count;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/quant_vectors.hex";

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // directed vectors from the model, full rate, plan round trip
    start_count      = blocks_done;
    round_trip  = 3;
    gap_percent = 0;
    load_vector_file(path);
    wait_drained();
    $display("model vectors: round trip 3, gaps 0%%, %0d blocks", blocks_done - start_count);
    if (blocks_done - start_count != file_blocks)
      fail($sformatf("model vectors: %0d of %0d blocks written", blocks_done - start_count, file_blocks));

    // random blocks across the queue depth
    random_phase("random, derived scale", 300, 3, 0, 1'b0);
    random_phase("random, derived scale", 200, 4, 0, 1'b0);
    random_phase("random, queue full", 200, 5, 0, 1'b0);
    random_phase("random, any scale", 300, 3, 0, 1'b1);
    random_phase("random, gaps", 200, 4, 30, 1'b1);

    // reset in mid-traffic, then traffic again
    for (int trial = 0; trial < 12; trial++) begin
      round_trip  = 3 + trial % 3;
      gap_percent = (trial % 2) * 20;
      for (int i = 0; i < 20; i++)
        add_random_block(1'b1);
      repeat ($urandom_range(3, 40)) @(negedge clk);
      reset_for($urandom_range(1, 6));
      checks++;
      random_phase("after reset", 10, round_trip, gap_percent, 1'b0);
    end

    $display("tdq_quantizer_tb: %0d checks, %0d errors, %0d blocks", checks, errors, blocks_done);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  initial begin : watchdog
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("BENCH FAIL");
    $fatal(1, "watchdog after %0d cycles", TIMEOUT_CYCLES);
  end

endmodule
