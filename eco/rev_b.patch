# ------------------------------------------------------------------
# rev_b.patch
# Rev-B bank arbiter rule, write queue hold and bench run
# ------------------------------------------------------------------

--- a/rtl/tdq_bank_arbiter.sv
+++ b/rtl/tdq_bank_arbiter.sv
@@ -41,7 +41,9 @@
   logic read1_first;
   logic write_first;
 
-  assign write_first = 1'b1;
+  // Above three quarters the read wins, except that a full write queue
+  // takes its bank so that the next word still has an entry.
+  assign write_first = ~store_high | write_queue_full;
 
   assign write_grant = write_valid & (write_first | ~(write_meets_read0 | write_meets_read1));
   assign read0_grant = read0_valid & ~(write_meets_read0 & write_grant) & ~(read_conflict & read1_first);
--- a/rtl/tdq_write_queue.sv
+++ b/rtl/tdq_write_queue.sv
@@ -78,11 +78,15 @@
   // Hold
   // ----------------------------------------------------------------
 
+  // Dispatch is held one beat for each write that loses its bank, and
+  // that beat's gap lets the queue drain the word again. A hold on the
+  // level would last until its own gap came round the loop, because
+  // later words keep arriving behind the stored one.
   always_ff @(posedge clk) begin
     if (!rst_n)
       hold <= 1'b0;
     else
-      hold <= (level >= LEVEL_BITS'(HOLD_LEVEL));
+      hold <= head_valid & ~pop;
   end
 
   // ----------------------------------------------------------------
--- a/tb/tdq_tb.sv
+++ b/tb/tdq_tb.sv
@@ -356,6 +356,83 @@
   end
 
   // ----------------------------------------------------------------
+  // Rev-B dispatch hold
+  // ----------------------------------------------------------------
+
+  // With fewer than 512 slots stored, nothing but a slice's write queue
+  // holds a beat in the middle of a token. The watch also notes each
+  // token's first descriptor and the egress beats of both ports. A hold
+  // is a run of held cycles.
+  bit     hold_watch       = 0;
+  bit     hold_allowed     = 0;
+  int     hold_cycles      = 0;
+  longint hold_first_edge  = -1;
+  longint hold_last_edge   = -1;
+  int     hold_run         = 0;
+  int     hold_count       = 0;
+  int     hold_longest     = 0;
+  int     egress_beats [2] = '{0, 0};
+  longint egress_first [2] = '{-1, -1};
+  longint egress_last  [2] = '{-1, -1};
+  longint descriptor_edge [int];
+
+  always @(posedge clk) begin
+    logic transfer [2];
+    transfer = '{egr0_valid === 1'b1 && egr0_ready === 1'b1, egr1_valid === 1'b1 && egr1_ready === 1'b1};
+
+    if (hold_watch && judging && !core_reset_low) begin
+      if (desc_valid === 1'b1 && desc_ready === 1'b1 && !descriptor_edge.exists(int'(desc_tag)))
+        descriptor_edge[int'(desc_tag)] = cycle;
+      if (disp_valid === 1'b1 && disp_ready !== 1'b1 && (u_dispatch.block != 0 || u_dispatch.beat)) begin
+        if (!hold_allowed)
+          fail("dispatch held in the middle of a token while no write could lose its bank");
+        if (hold_first_edge < 0)
+          hold_first_edge = cycle;
+        hold_cycles++;
+        if (hold_last_edge == cycle - 1) begin
+          hold_run++;
+        end else begin
+          hold_run = 1;
+          hold_count++;
+        end
+        hold_last_edge = cycle;
+        if (hold_run > hold_longest)
+          hold_longest = hold_run;
+      end
+      for (int p = 0; p < 2; p++) begin
+        if (transfer[p]) begin
+          if (egress_first[p] < 0)
+            egress_first[p] = cycle;
+          egress_last[p] = cycle;
+          egress_beats[p]++;
+        end
+      end
+    end
+  end
+
+  function automatic void clear_hold_watch();
+    hold_cycles     = 0;
+    hold_first_edge = -1;
+    hold_last_edge  = -1;
+    hold_run        = 0;
+    hold_count      = 0;
+    hold_longest    = 0;
+    egress_beats    = '{0, 0};
+    egress_first    = '{-1, -1};
+    egress_last     = '{-1, -1};
+  endfunction
+
+  // egress cycles without a beat since the watch was cleared
+  function automatic int egress_gaps();
+    int gaps;
+    gaps = 0;
+    for (int p = 0; p < 2; p++)
+      if (egress_first[p] >= 0)
+        gaps += int'(egress_last[p] - egress_first[p] + 1) - egress_beats[p];
+    return gaps;
+  endfunction
+
+  // ----------------------------------------------------------------
   // Reset sequences
   // ----------------------------------------------------------------
 
@@ -1397,6 +1474,333 @@
     finish_test();
   endtask
 
+  // A read of blocks slots from slot, apart from the reads of the
+  // token's descriptors
+  function automatic void plan_read(int port, int token, int slot, int blocks);
+    request_t request;
+    request.id          = request_serial++;
+    request.token       = token;
+    request.port        = port;
+    request.base        = 9'(slot);
+    request.count       = 6'(blocks - 1);
+    request.is_release  = 0;
+    request.ready_edge  = cycle;
+    request.accept_edge = -1;
+    ni_issue[port].push_back(request);
+    tokens[token].requests_planned++;
+  endfunction
+
+  // Single-block reads of the even slots of a stored token whose scale
+  // lives in slice owner. Two ports that run them a cycle apart keep
+  // banks 0 and 1 busy in every cycle. A single owner keeps the reads
+  // clear of the scale writes of blocks in other slices.
+  function automatic void plan_even_reads(int port, int token, int count, int owner);
+    int slot;
+    int made;
+
+    made = 0;
+    for (int b = 0; made < count; b = (b + 1) % tokens[token].blocks) begin
+      slot = (int'(tokens[token].base) + b) % 512;
+      if (slot % 8 == owner) begin
+        plan_read(port, token, slot, 1);
+        made++;
+      end
+    end
+  endfunction
+
+  function automatic void plan_whole_read(int port, int token);
+    plan_read(port, token, int'(tokens[token].base), tokens[token].blocks);
+  endfunction
+
+  function automatic bit reads_done();
+    return ni_issue[0].size() == 0 && ni_issue[1].size() == 0 &&
+           ni_outstanding[0].size() == 0 && ni_outstanding[1].size() == 0;
+  endfunction
+
+  task automatic wait_reads(longint limit, string what, output longint done_edge);
+    longint start;
+    start = cycle;
+    while (!reads_done()) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: reads did not finish", what));
+        break;
+      end
+      @(negedge clk);
+    end
+    done_edge = cycle - 1;
+  endtask
+
+  // The simulator reads both sides of an || and adds the entry that a
+  // read of a missing token names, so the token is looked up alone first.
+  function automatic bit descriptor_seen(int token);
+    if (!tokens.exists(token))
+      return 0;
+    return descriptor_edge.exists(int'(tokens[token].tag));
+  endfunction
+
+  // edges from a token's last beat to its first descriptor
+  task automatic wait_descriptor(int token, longint limit, string what, output int latency);
+    longint start;
+    start   = cycle;
+    latency = -1;
+    while (!descriptor_seen(token)) begin
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: no descriptor for token %0d", what, token));
+        return;
+      end
+      @(negedge clk);
+    end
+    latency = int'(descriptor_edge[int'(tokens[token].tag)] - tokens[token].last_edge);
+  endtask
+
+  function automatic void expect_slot(int slot, string what);
+    if (ring_head != slot)
+      fail($sformatf("%s: next slot %0d, planned %0d", what, ring_head, slot));
+  endfunction
+
+  function automatic logic [31:0] idle_status(int slots);
+    return {6'h0, 10'(slots), 13'h0, 3'b100} | 32'(slots > tdq_pkg::STORE_HIGH_SLOTS);
+  endfunction
+
+  function automatic int slots_stored();
+    int total;
+    total = 0;
+    foreach (slot_owner[s])
+      total += int'(slot_owner[s] != -1);
+    return total;
+  endfunction
+
+  // Above 384 stored slots a read beats a write on its bank, unless the
+  // write queue is full, and each write that loses holds dispatch for a
+  // beat. Both ports run single-block reads of even slots a cycle apart,
+  // which keeps banks 0 and 1 busy in every cycle, while tokens are
+  // dispatched into slots that start on bank 0. The fill and pad sizes
+  // put the test tokens on the slots that expect_slot names.
+  task automatic test_revb();
+    localparam int READ_OWNER = 6;
+    localparam int HOLD_LIMIT = 3;
+
+    int     baseline;
+    int     latency;
+    int     wait_cycles;
+    int     longest_wait;
+    int     beats_before_hold;
+    int     gaps;
+    int     follow;
+    int     stored;
+    int     tail_blocks;
+    int     pad;
+    int     head;
+    int     tail_latency;
+    int     fill_first;
+    int     stream;
+    int     source;
+    int     read_count;
+    int     stream_count;
+    longint done_edge;
+
+    watchdog_edges = 16000;
+    startup();
+    ni_token_limit = -1;
+    hold_watch     = 1;
+    longest_wait   = 0;
+
+    // fill to 399 slots without reads, so no write can lose
+    for (int t = 0; t < 6; t++)
+      plan_token(make_token(64, 1, DATA_RANDOM));
+    plan_token(make_token(15, 2, DATA_RANDOM));
+    wait_slots(399, 2000, "store did not take 399 blocks");
+    wait_descriptor(6, 200, "fill", latency);
+
+    // A write's wait shows at the ports as the delay of its token's
+    // first descriptor beyond this latency without reads.
+    plan_token(make_token(1, 1, DATA_RANDOM));
+    wait_descriptor(7, 200, "baseline", baseline);
+    cycles(60);
+    u_ahb.read_check(REG_STATUS, idle_status(400));
+    hold_allowed = 1;
+
+    // Queue full case: the first word loses bank 0, four more follow it
+    // into the queue, and the full queue then writes its head in every
+    // cycle while words keep arriving. Each such write costs a read a
+    // cycle. The head loses only until the queue is full, so no hold is
+    // longer than the queue's depth and the cycle of lag.
+    expect_slot(400, "queue full case");
+    plan_even_reads(0, 0, 40, READ_OWNER);
+    plan_even_reads(1, 1, 40, READ_OWNER);
+    cycles(16);
+    clear_hold_watch();
+    plan_token(make_token(8, 1, DATA_RANDOM));
+    wait_reads(400, "queue full case", done_edge);
+    wait_descriptor(8, 400, "queue full case", latency);
+    gaps = egress_gaps();
+    if (latency - baseline > longest_wait)
+      longest_wait = latency - baseline;
+    if (hold_cycles == 0) begin
+      fail("queue full case: dispatch not held while reads took the write's bank");
+    end else begin
+      beats_before_hold = int'(hold_first_edge - first_edge_log[8]);
+      $display("queue full case: hold after %0d beats, dispatch held %0d cycles, longest hold %0d, reads lost %0d cycles, descriptor after %0d edges",
+               beats_before_hold, hold_cycles, hold_longest, gaps, latency);
+      if (beats_before_hold < 6)
+        fail($sformatf("queue full case: hold after %0d beats, before five words could wait", beats_before_hold));
+      if (hold_longest > tdq_pkg::WQ_DEPTH + 1)
+        fail($sformatf("queue full case: dispatch held %0d cycles in a row, more than %0d", hold_longest, tdq_pkg::WQ_DEPTH + 1));
+    end
+    if (gaps == 0)
+      fail("queue full case: no read lost its bank to the full write queue");
+
+    // Long wait case: a one-block token waits while both ports keep its
+    // banks busy, and the next token's first beat, presented once the
+    // hold has closed the port, waits with it. No read may lose, because
+    // the queue never fills.
+    expect_slot(408, "long wait case");
+    plan_even_reads(0, 2, 60, READ_OWNER);
+    plan_even_reads(1, 3, 60, READ_OWNER);
+    cycles(16);
+    clear_hold_watch();
+    plan_token(make_token(1, 1, DATA_RANDOM));
+    while (!tokens.exists(9))
+      cycles(1);
+    while (tokens[9].last_edge < 0)
+      cycles(1);
+    cycles(12);
+    plan_token(make_token(1, 1, DATA_RANDOM));
+    wait_reads(400, "long wait case", done_edge);
+    wait_descriptor(9, 400, "long wait case", latency);
+    wait_cycles = latency - baseline;
+    if (wait_cycles > longest_wait)
+      longest_wait = wait_cycles;
+    follow = int'(first_edge_log[10] - tokens[9].last_edge);
+    gaps   = egress_gaps();
+    $display("long wait case: descriptor after %0d edges, next token after %0d, reads ended after %0d, reads lost %0d cycles",
+             latency, follow, int'(done_edge - tokens[9].last_edge), gaps);
+    if (wait_cycles < 40)
+      fail($sformatf("long wait case: the write waited %0d cycles while both ports read its bank", wait_cycles));
+    if (tokens[9].last_edge + longint'(latency) > done_edge + 20)
+      fail("long wait case: descriptor more than 20 edges after the reads ended");
+    if (follow < wait_cycles)
+      fail($sformatf("long wait case: next token taken %0d edges after the waiting one, before its word was written", follow));
+    if (gaps != 0)
+      fail($sformatf("long wait case: reads lost %0d cycles to a write with the queue not full", gaps));
+
+    // Whole tokens read on both ports while a long token is dispatched.
+    // How often the write stream meets a read stream depends on their
+    // phases, so the hold count is reported and not judged. A start 12
+    // cycles after the reads makes the streams meet.
+    plan_whole_read(0, 4);
+    plan_whole_read(1, 5);
+    cycles(12);
+    clear_hold_watch();
+    plan_token(make_token(32, 2, DATA_RANDOM));
+    wait_reads(800, "streams", done_edge);
+    wait_descriptor(11, 400, "streams", latency);
+    $display("streams: dispatch held %0d cycles, reads lost %0d cycles", hold_cycles, egress_gaps());
+
+    // Release tokens 0 and 1 and pad the store so that it holds exactly
+    // 384 slots once the last test token is in.
+    ni_token_limit = 1;
+    while (tokens.exists(0) || tokens.exists(1))
+      cycles(1);
+    hold_allowed = 0;
+    stored       = slots_stored();
+    tail_blocks  = (ring_head + 375 - stored) % 8;
+    if (tail_blocks == 0)
+      tail_blocks = 8;
+    pad  = 375 - tail_blocks - stored;
+    head = (ring_head + pad) % 512;
+    if (pad < 1 || pad > 64)
+      fail($sformatf("store below three quarters: pad of %0d blocks", pad));
+    plan_token(make_token(pad, 1, DATA_RANDOM));
+    wait_descriptor(12, 400, "pad", latency);
+    cycles(60);
+    u_ahb.read_check(REG_STATUS, idle_status(stored + pad));
+
+    // queue full case again, with the write winning
+    expect_slot(head, "queue full case at 384 slots");
+    plan_even_reads(0, 2, 40, READ_OWNER);
+    plan_even_reads(1, 3, 40, READ_OWNER);
+    cycles(16);
+    clear_hold_watch();
+    plan_token(make_token(8, 1, DATA_RANDOM));
+    wait_reads(400, "queue full case at 384 slots", done_edge);
+    wait_descriptor(13, 400, "queue full case at 384 slots", latency);
+    $display("queue full case at 384 slots: descriptor after %0d edges, reads lost %0d cycles", latency, egress_gaps());
+    if (latency != baseline)
+      fail($sformatf("queue full case at 384 slots: descriptor after %0d edges, not %0d", latency, baseline));
+    if (egress_gaps() == 0)
+      fail("queue full case at 384 slots: no read lost its bank to a write");
+
+    // long wait case again, ending at exactly 384 slots
+    plan_even_reads(0, 4, 60, READ_OWNER);
+    plan_even_reads(1, 5, 60, READ_OWNER);
+    cycles(16);
+    clear_hold_watch();
+    plan_token(make_token(1, 1, DATA_RANDOM));
+    plan_token(make_token(tail_blocks, 1, DATA_RANDOM));
+    wait_reads(400, "long wait case at 384 slots", done_edge);
+    wait_descriptor(14, 400, "long wait case at 384 slots", latency);
+    wait_descriptor(15, 400, "long wait case at 384 slots", tail_latency);
+    follow = int'(first_edge_log[15] - tokens[14].last_edge);
+    $display("long wait case at 384 slots: descriptor after %0d edges, next token after %0d", latency, follow);
+    if (latency != baseline)
+      fail($sformatf("long wait case at 384 slots: descriptor after %0d edges, not %0d", latency, baseline));
+    if (follow > 2)
+      fail($sformatf("long wait case at 384 slots: next token held %0d edges", follow));
+    cycles(60);
+    u_ahb.read_check(REG_STATUS, idle_status(384));
+
+    // Random reads case: the store is filled with 50 tokens of 8 blocks
+    // that are not read, then a 64-block token meets a one-block read of
+    // a random stored block on a random port every 6 cycles. Each write
+    // that loses its bank holds one beat, so a hold lasts at most two
+    // beats and the cycle by which disp_ready may lag. Reads 6 cycles
+    // apart see only two of the four phases of the write stream, and
+    // about one seed in ten meets it nowhere, so the case is run again
+    // from an empty store, up to three times, until a read has met it.
+    read_count   = 0;
+    stream_count = 0;
+    clear_hold_watch();
+    while (stream_count < 3 && hold_count == 0) begin
+      hold_allowed   = 0;
+      ni_token_limit = 32'h7FFF_FFFF;
+      wait_quiet();
+      descriptor_edge.delete();
+      fill_first     = token_count;
+      ni_token_limit = fill_first - 1;
+      for (int t = 0; t < 50; t++)
+        plan_token(make_token(8, 1, DATA_RANDOM));
+      wait_descriptor(fill_first + 49, 2000, "random reads case", latency);
+      cycles(60);
+      u_ahb.read_check(REG_STATUS, idle_status(400));
+
+      hold_allowed = 1;
+      stream       = fill_first + 50;
+      plan_token(make_token(64, 1, DATA_RANDOM));
+      while (!tokens.exists(stream))
+        cycles(1);
+      while (tokens[stream].last_edge < 0) begin
+        source = random_range(fill_first, stream - 1);
+        plan_read(random_range(0, 1), source, (int'(tokens[source].base) + random_range(0, 7)) % 512, 1);
+        read_count++;
+        cycles(6);
+      end
+      wait_reads(400, "random reads case", done_edge);
+      wait_descriptor(stream, 400, "random reads case", latency);
+      stream_count++;
+    end
+    $display("random reads case: %0d reads over %0d tokens, %0d holds, longest %0d cycles, dispatch held %0d cycles",
+             read_count, stream_count, hold_count, hold_longest, hold_cycles);
+    if (hold_count == 0)
+      fail("random reads case: no read met the write stream");
+    if (hold_longest > HOLD_LIMIT)
+      fail($sformatf("random reads case: dispatch held %0d cycles in a row, more than %0d", hold_longest, HOLD_LIMIT));
+
+    $display("longest write wait %0d cycles, longest hold among random reads %0d cycles", longest_wait, hold_longest);
+    ni_token_limit = 32'h7FFF_FFFF;
+    finish_test();
+  endtask
+
   initial begin
     string test;
     int    seed;
@@ -1429,6 +1833,7 @@
       "resets":     test_resets();
       "ahb":        test_ahb();
       "wrap":       test_wrap();
+      "revb":       test_revb();
       default: begin
         fail($sformatf("unknown test %s", test));
         $finish;
--- a/designs/sumbing_tdq.json
+++ b/designs/sumbing_tdq.json
@@ -83,7 +83,8 @@
       "+test=eight_rank",
       "+test=resets",
       "+test=ahb",
-      "+test=wrap"
+      "+test=wrap",
+      "+test=revb"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/tdq_slice.json
+++ b/designs/tdq_slice.json
@@ -72,7 +72,8 @@
       "+test=eight_rank",
       "+test=resets",
       "+test=ahb",
-      "+test=wrap"
+      "+test=wrap",
+      "+test=revb"
     ]
   },
   "spec": "doc/spec.rst",
