// ------------------------------------------------------------------
// tdq_store_tb.sv
// Packet store of eight lock-step slices against a model
// ------------------------------------------------------------------

module tdq_store_tb;

  import tdq_pkg::*;

  localparam int SLICE_COUNT    = 8;
  localparam int WATCHDOG       = 200000;
  localparam int FILL_LATENCY   = 4;
  localparam int COMMIT_LATENCY = 1;

  // ----------------------------------------------------------------
  // Clock and stimulus nets
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic                      word_valid;
  logic [1:0]                word_bank;
  logic [ROW_BITS-1:0]       word_row;
  logic [63:0]               word_data [SLICE_COUNT];
  logic                      word_last;

  logic [SLICE_COUNT-1:0]    scale_write_valid;
  logic [SCALE_ROW_BITS-1:0] scale_write_row;
  logic [ENTRY_BITS-1:0]     scale_write_entry;

  logic                      cmd_valid [2];
  logic [SLOT_BITS-1:0]      cmd_slot [2];
  logic                      cmd_beat [2];
  logic                      egr_pop [2];

  logic                      commit [SLICE_COUNT];
  logic                      hold [SLICE_COUNT];
  logic                      egr_push [SLICE_COUNT][2];
  logic [63:0]               egr_data [SLICE_COUNT][2];
  logic [ENTRY_BITS-1:0]     egr_entry [SLICE_COUNT][2];

  // ----------------------------------------------------------------
  // Eight stores, one per slice id
  // ----------------------------------------------------------------

  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_slice
    tdq_store u_store (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .slice_id          (3'(slice)),
      .word_valid        (word_valid),
      .word_bank         (word_bank),
      .word_row          (word_row),
      .word_data         (word_data[slice]),
      .word_last         (word_last),
      .scale_write_valid (scale_write_valid[slice]),
      .scale_write_row   (scale_write_row),
      .scale_write_entry (scale_write_entry),
      .cmd0_valid        (cmd_valid[0]),
      .cmd0_slot         (cmd_slot[0]),
      .cmd0_beat         (cmd_beat[0]),
      .cmd1_valid        (cmd_valid[1]),
      .cmd1_slot         (cmd_slot[1]),
      .cmd1_beat         (cmd_beat[1]),
      .cmd_store_high    (1'b0),
      .egr0_pop          (egr_pop[0]),
      .egr1_pop          (egr_pop[1]),
      .commit            (commit[slice]),
      .egr0_push         (egr_push[slice][0]),
      .egr1_push         (egr_push[slice][1]),
      .egr0_data         (egr_data[slice][0]),
      .egr0_entry        (egr_entry[slice][0]),
      .egr1_data         (egr_data[slice][1]),
      .egr1_entry        (egr_entry[slice][1]),
      .hold              (hold[slice])
    );
  end

  // ----------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ----------------------------------------------------------------
  // Check counting
  // ----------------------------------------------------------------

  int cycle;
  int passed;
  int failed;

  task automatic check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // ----------------------------------------------------------------
  // Model state
  // ----------------------------------------------------------------

  logic [63:0]           memory [SLICE_COUNT][SLOTS][2];
  logic [ENTRY_BITS-1:0] scale_memory [SLOTS];
  int                    in_flight [SLOTS];

  // blocks are numbered in write order, slot = number mod SLOTS
  int blocks_scaled;
  int blocks_started;
  int blocks_written;
  int blocks_committed;
  bit word1_pending;
  int word1_gap;
  bit last_sent [COMMIT_LATENCY];
  int word1_cycle [$];
  int commit_latency_minimum;
  int commit_latency_maximum;

  bit request_active [2];
  int request_next [2];
  int request_end [2];
  int issued [2];
  int pushes [2];
  int popped [2];
  int expected_slot [2][$];
  bit expected_beat [2][$];
  int issue_cycle [2][$];

  int previous_owner [2];

  int latency_minimum;
  int latency_maximum;
  int read_conflicts;
  int write_conflicts;

  // ----------------------------------------------------------------
  // Traffic settings
  // ----------------------------------------------------------------

  bit       writes_on;
  bit [1:0] reads_on;
  int       word_gap_rate;
  bit       paired_reads;
  int       write_rate;
  int       request_rate;
  int       issue_rate;
  int       pop_rate;
  int       longest_request;
  int       read_window;

  // ----------------------------------------------------------------
  // Observation
  // ----------------------------------------------------------------

  task automatic observe();
    for (int slice = 1; slice < SLICE_COUNT; slice++) begin
      check(commit[slice] === commit[0], $sformatf("slice %0d commit differs from slice 0", slice));
      check(hold[slice] === hold[0], $sformatf("slice %0d hold differs from slice 0", slice));
      for (int port = 0; port < 2; port++)
        check(egr_push[slice][port] === egr_push[0][port],
              $sformatf("slice %0d egr%0d_push differs from slice 0", slice, port));
    end

    check(commit[0] === last_sent[COMMIT_LATENCY-1],
          $sformatf("commit %b, expected %b", commit[0], last_sent[COMMIT_LATENCY-1]));
    for (int stage = COMMIT_LATENCY - 1; stage > 0; stage--)
      last_sent[stage] = last_sent[stage-1];
    if (commit[0] === 1'b1) begin
      int latency;
      latency = cycle - word1_cycle.pop_front();
      if (latency < commit_latency_minimum)
        commit_latency_minimum = latency;
      if (latency > commit_latency_maximum)
        commit_latency_maximum = latency;
      blocks_committed++;
    end

    check(hold[0] === 1'b0, "hold asserted");

    for (int port = 0; port < 2; port++) begin
      if (egr_push[0][port] === 1'b1) begin
        int latency;
        check(pushes[port] < issued[port], $sformatf("egr%0d_push without a command", port));
        latency = cycle - issue_cycle[port][pushes[port] - popped[port]];
        if (latency < latency_minimum)
          latency_minimum = latency;
        if (latency > latency_maximum)
          latency_maximum = latency;
        pushes[port]++;
      end
    end

    if (g_slice[0].u_store.u_arbiter.read_conflict)
      read_conflicts++;
    if (g_slice[0].u_store.u_arbiter.write_meets_read0 | g_slice[0].u_store.u_arbiter.write_meets_read1)
      write_conflicts++;
  endtask

  // ----------------------------------------------------------------
  // Pops
  // ----------------------------------------------------------------

  task automatic drive_pops();
    for (int port = 0; port < 2; port++) begin
      egr_pop[port] = 1'b0;
      if ((pushes[port] > popped[port]) && chance(pop_rate)) begin
        int slot;
        bit beat;
        slot = expected_slot[port].pop_front();
        beat = expected_beat[port].pop_front();
        void'(issue_cycle[port].pop_front());
        for (int slice = 0; slice < SLICE_COUNT; slice++) begin
          logic [ENTRY_BITS-1:0] entry;
          entry = (slot % SLICE_COUNT == slice) ? scale_memory[slot] : '0;
          check(egr_data[slice][port] === memory[slice][slot][beat],
                $sformatf("slice %0d egr%0d_data %h, expected %h (slot %0d beat %0d)",
                          slice, port, egr_data[slice][port], memory[slice][slot][beat], slot, beat));
          check(egr_entry[slice][port] === entry,
                $sformatf("slice %0d egr%0d_entry %h, expected %h (slot %0d beat %0d)",
                          slice, port, egr_entry[slice][port], entry, slot, beat));
        end
        in_flight[slot]--;
        popped[port]++;
        egr_pop[port] = 1'b1;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------

  task automatic start_requests();
    int count;
    int base;
    int span;

    if ((reads_on == 2'b00) || (blocks_committed == 0))
      return;

    span = (blocks_committed < read_window) ? blocks_committed : read_window;

    if (paired_reads) begin
      // both ports on slots two apart, so their heads meet on one bank
      if (request_active[0] || request_active[1] || (span < 3) || !chance(request_rate))
        return;
      count = random_below(longest_request);
      base  = blocks_committed - 1 - random_below(span - 2);
      if (base + count >= blocks_committed)
        count = blocks_committed - 1 - base;
      for (int port = 0; port < 2; port++) begin
        request_active[port] = 1;
        request_next[port]   = 2 * (base - 2 * port);
        request_end[port]    = 2 * (base - 2 * port + count + 1);
      end
      return;
    end

    for (int port = 0; port < 2; port++) begin
      if (request_active[port] || !reads_on[port] || !chance(request_rate))
        continue;
      count = random_below(longest_request);
      base  = blocks_committed - 1 - random_below(span);
      if (base + count >= blocks_committed)
        count = blocks_committed - 1 - base;
      request_active[port] = 1;
      request_next[port]   = 2 * base;
      request_end[port]    = 2 * (base + count + 1);
    end
  endtask

  task automatic drive_commands();
    int owner [2];

    start_requests();

    for (int port = 0; port < 2; port++) begin
      int slot;
      bit beat;

      cmd_valid[port] = 1'b0;
      cmd_slot[port]  = 'x;
      cmd_beat[port]  = 1'bx;
      owner[port]     = -1;

      if (!request_active[port] || (issued[port] - popped[port] >= EGR_FIFO_DEPTH) || !chance(issue_rate))
        continue;

      slot = (request_next[port] / 2) % SLOTS;
      beat = 1'(request_next[port] % 2);

      // two beat-0 reads of one scale SRAM must not meet
      if ((port == 1) && !beat && (owner[0] == slot % SLICE_COUNT))
        continue;

      cmd_valid[port] = 1'b1;
      cmd_slot[port]  = SLOT_BITS'(slot);
      cmd_beat[port]  = beat;
      if (!beat)
        owner[port] = slot % SLICE_COUNT;

      expected_slot[port].push_back(slot);
      expected_beat[port].push_back(beat);
      issue_cycle[port].push_back(cycle);
      in_flight[slot]++;
      issued[port]++;

      request_next[port]++;
      if (request_next[port] == request_end[port])
        request_active[port] = 0;
    end

    previous_owner = owner;
  endtask

  // ----------------------------------------------------------------
  // Scale writes and words
  // ----------------------------------------------------------------

  task automatic drive_writes();
    scale_write_valid = '0;
    scale_write_row   = 'x;
    scale_write_entry = 'x;

    if (writes_on && (blocks_scaled - blocks_written <= 2) && chance(write_rate)) begin
      int slot;
      slot = blocks_scaled % SLOTS;
      // the scale write takes the SRAM edge of a read sent one cycle earlier
      if ((in_flight[slot] == 0) && (previous_owner[0] != slot % SLICE_COUNT) &&
          (previous_owner[1] != slot % SLICE_COUNT)) begin
        scale_memory[slot] = ENTRY_BITS'(random32());
        scale_write_valid[slot % SLICE_COUNT] = 1'b1;
        scale_write_row   = SCALE_ROW_BITS'(slot / SLICE_COUNT);
        scale_write_entry = scale_memory[slot];
        blocks_scaled++;
      end
    end

    word_valid = 1'b0;
    word_bank  = 'x;
    word_row   = 'x;
    word_last  = 1'b0;
    for (int slice = 0; slice < SLICE_COUNT; slice++)
      word_data[slice] = 'x;

    if (word1_pending) begin
      if (word1_gap > 0) begin
        word1_gap--;
      end else begin
        send_word(blocks_written % SLOTS, 1'b1);
        word1_cycle.push_back(cycle);
        word1_pending = 0;
        blocks_written++;
      end
    end else if (writes_on && (blocks_started < blocks_scaled) && chance(write_rate)) begin
      send_word(blocks_started % SLOTS, 1'b0);
      blocks_started++;
      word1_pending = 1;
      word1_gap     = chance(word_gap_rate) ? 1 + random_below(2) : 0;
    end

    last_sent[0] = word_valid & word_last;
  endtask

  task automatic send_word(int slot, bit beat);
    word_valid = 1'b1;
    word_bank  = {slot[0], beat};
    word_row   = ROW_BITS'(slot / 2);
    word_last  = beat;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      word_data[slice] = {random32(), random32()};
      memory[slice][slot][beat] = word_data[slice];
    end
  endtask

  // ----------------------------------------------------------------
  // Cycle
  // ----------------------------------------------------------------

  task automatic step();
    @(negedge clk);
    cycle++;
    observe();
    drive_pops();
    drive_writes();
    drive_commands();
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic drain();
    int waited;
    writes_on  = 0;
    reads_on   = 2'b00;
    pop_rate   = 100;
    issue_rate = 100;
    waited     = 0;
    while ((request_active[0] || request_active[1] || word1_pending ||
            (popped[0] < issued[0]) || (popped[1] < issued[1]) ||
            (blocks_committed < blocks_written)) && (waited < 1000)) begin
      step();
      waited++;
    end
    run(4);
    check(waited < 1000, "drain did not finish");
  endtask

  task automatic traffic(bit writes, bit [1:0] reads, bit paired, int write_percent, int gap_percent,
                         int request_percent, int issue_percent, int pop_percent, int longest, int window);
    writes_on       = writes;
    reads_on        = reads;
    paired_reads    = paired;
    write_rate      = write_percent;
    word_gap_rate   = gap_percent;
    request_rate    = request_percent;
    issue_rate      = issue_percent;
    pop_rate        = pop_percent;
    longest_request = longest;
    read_window     = window;
  endtask

  // ----------------------------------------------------------------
  // Read priority alternation
  // ----------------------------------------------------------------

  // Each round sends one block to both ports on slots two apart, so the two
  // beat-0 reads meet on one bank exactly once and the winner pushes first.
  task automatic alternation(int rounds);
    int first_push [2];
    int winner;
    int previous_winner;

    traffic(0, 2'b00, 1, 0, 0, 100, 100, 100, 1, 64);
    previous_winner = -1;

    repeat (rounds) begin
      drain();
      traffic(0, 2'b11, 1, 0, 0, 100, 100, 100, 1, 64);
      first_push = '{-1, -1};
      step();
      reads_on = 2'b00;
      while ((first_push[0] < 0) || (first_push[1] < 0)) begin
        step();
        for (int port = 0; port < 2; port++)
          if ((egr_push[0][port] === 1'b1) && (first_push[port] < 0))
            first_push[port] = cycle;
      end
      check(first_push[0] != first_push[1], "paired reads did not meet on one bank");
      winner = (first_push[0] < first_push[1]) ? 0 : 1;
      if (previous_winner >= 0)
        check(winner != previous_winner, $sformatf("port %0d won two bank conflicts in a row", winner));
      previous_winner = winner;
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
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h0000_1234;
    void'(random32());

    previous_owner         = '{-1, -1};
    latency_minimum        = WATCHDOG;
    latency_maximum        = 0;
    commit_latency_minimum = WATCHDOG;
    commit_latency_maximum = 0;

    rst_n             = 1'b0;
    word_valid        = 1'b0;
    word_last         = 1'b0;
    scale_write_valid = '0;
    for (int port = 0; port < 2; port++) begin
      cmd_valid[port] = 1'b0;
      egr_pop[port]   = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // single blocks on an idle store
    traffic(1, 2'b00, 0, 5, 0, 0, 0, 100, 1, 1);
    run(400);
    drain();
    check(commit_latency_maximum == COMMIT_LATENCY,
          $sformatf("idle word-to-commit latency up to %0d", commit_latency_maximum));

    // write, then read back on each port alone
    traffic(1, 2'b00, 0, 100, 20, 0, 0, 100, 8, 64);
    run(200);
    drain();
    traffic(0, 2'b01, 0, 0, 0, 100, 100, 100, 8, 64);
    run(150);
    drain();
    traffic(0, 2'b10, 0, 0, 0, 100, 100, 100, 8, 64);
    run(150);
    drain();

    // read priority alternates between the ports
    alternation(16);

    // both ports at random with writes at full rate
    traffic(1, 2'b11, 0, 100, 10, 40, 90, 70, 8, 200);
    run(3000);

    // slow pops hold the FIFOs at their credit limit
    traffic(1, 2'b11, 0, 60, 30, 60, 100, 15, 8, 200);
    run(3000);

    // ports on the same banks together
    traffic(1, 2'b11, 1, 100, 10, 80, 100, 90, 16, 100);
    run(4000);

    // bursts with random gaps everywhere
    traffic(1, 2'b11, 0, 50, 50, 30, 60, 50, 4, 300);
    run(4000);

    drain();

    check(issued[0] == pushes[0] && issued[1] == pushes[1], "push count differs from commands");
    check(popped[0] == issued[0] && popped[1] == issued[1], "beats left in the FIFOs");
    check(blocks_committed == blocks_written, "commit count differs from blocks");
    check(read_conflicts > 0, "no read-read bank conflict was exercised");
    check(write_conflicts > 0, "no write-read bank conflict was exercised");
    check(latency_minimum == FILL_LATENCY, $sformatf("shortest command-to-push latency %0d", latency_minimum));
    check((commit_latency_minimum == COMMIT_LATENCY) && (commit_latency_maximum == COMMIT_LATENCY),
          $sformatf("word-to-commit latency %0d..%0d", commit_latency_minimum, commit_latency_maximum));

    $display("blocks %0d, beats %0d + %0d, read conflicts %0d, write conflicts %0d",
             blocks_written, issued[0], issued[1], read_conflicts, write_conflicts);
    $display("command-to-push latency %0d..%0d, word-to-commit latency %0d..%0d",
             latency_minimum, latency_maximum, commit_latency_minimum, commit_latency_maximum);
    $display("tdq_store_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("store checks failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
