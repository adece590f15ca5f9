// ------------------------------------------------------------------
// tdq_descriptor_tb.sv
// Rank prefix sum and descriptor stream
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tdq_descriptor_tb;

  import tdq_pkg::*;

  localparam int RANKS   = 32;
  localparam int CHOICES = 8;
  localparam int MAX_VECTORS = 4096;

  // ----------------------------------------------------------------
  // Clock, reset and pins
  // ----------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic                        route_valid  = 1'b0;
  logic                        route_ready;
  logic [63:0]                 route_expert = '0;
  logic [127:0]                route_weight = '0;
  logic [15:0]                 route_token  = '0;
  logic                        route_first  = 1'b0;

  logic                        desc_valid;
  logic                        desc_ready   = 1'b0;
  logic [15:0]                 desc_token;
  logic [4:0]                  desc_rank;
  logic [15:0]                 desc_slot;
  logic [SLOT_BITS-1:0]        desc_base;
  logic [BLOCK_INDEX_BITS-1:0] desc_count;
  logic [TOKEN_TAG_BITS-1:0]   desc_tag;
  logic [7:0]                  desc_experts;
  logic [127:0]                desc_weight;
  logic                        desc_last;

  logic [SLOT_BITS-1:0]        head_base  = '0;
  logic [BLOCK_INDEX_BITS-1:0] head_count = '0;
  logic [TOKEN_TAG_BITS-1:0]   head_tag   = '0;
  logic                        head_done  = 1'b0;
  logic                        next_done  = 1'b0;
  logic                        pop;
  logic                        retire;
  logic                        descriptor_sent;

  tdq_descriptor dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .port_enable     (rst_n),
    .route_valid     (route_valid),
    .route_ready     (route_ready),
    .route_expert    (route_expert),
    .route_weight    (route_weight),
    .route_token     (route_token),
    .route_first     (route_first),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_token      (desc_token),
    .desc_rank       (desc_rank),
    .desc_slot       (desc_slot),
    .desc_base       (desc_base),
    .desc_count      (desc_count),
    .desc_tag        (desc_tag),
    .desc_experts    (desc_experts),
    .desc_weight     (desc_weight),
    .desc_last       (desc_last),
    .head_base       (head_base),
    .head_count      (head_count),
    .head_tag        (head_tag),
    .head_done       (head_done),
    .next_done       (next_done),
    .pop             (pop),
    .retire          (retire),
    .descriptor_sent (descriptor_sent)
  );

  // ----------------------------------------------------------------
  // Bookkeeping
  // ----------------------------------------------------------------

  int     errors = 0;
  int     checks = 0;
  longint cycle  = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL at edge %0d: %s", cycle, text);
    end
  endfunction

  // ----------------------------------------------------------------
  // Reference prefix sum
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [15:0]  token;
    logic [4:0]   rank;
    logic [15:0]  slot;
    logic [7:0]   experts;
    logic [127:0] weight;
    logic         last;
  } descriptor_t;

  typedef struct packed {
    logic         first;
    logic [15:0]  token;
    logic [63:0]  expert;
    logic [127:0] weight;
  } route_t;

  int          counter [RANKS];
  descriptor_t expected [$];
  int          expected_index [$];

  // Later choices overwrite earlier ones for a repeated expert, and a
  // batch start clears every rank counter before the token.
  function automatic void reference(route_t r, int index);
    logic [7:0]   rank_experts [RANKS];
    logic [127:0] rank_weights [RANKS];
    int           ranks [$];
    if (r.first)
      counter = '{default: 0};
    for (int k = 0; k < RANKS; k++) begin
      rank_experts[k] = '0;
      rank_weights[k] = '0;
    end
    for (int j = 0; j < CHOICES; j++) begin
      int expert;
      expert = int'(r.expert[8*j +: 8]);
      rank_experts[expert >> 3][expert & 7] = 1'b1;
      rank_weights[expert >> 3][16*(expert & 7) +: 16] = r.weight[16*j +: 16];
    end
    for (int k = 0; k < RANKS; k++) begin
      if (rank_experts[k] != '0)
        ranks.push_back(k);
    end
    foreach (ranks[i]) begin
      descriptor_t d;
      d.token   = r.token;
      d.rank    = 5'(ranks[i]);
      d.slot    = 16'(counter[ranks[i]]);
      d.experts = rank_experts[ranks[i]];
      d.weight  = rank_weights[ranks[i]];
      d.last    = (i == ranks.size() - 1);
      counter[ranks[i]] = (counter[ranks[i]] + 1) % 65536;
      expected.push_back(d);
      expected_index.push_back(index);
    end
  endfunction

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  // With +vectors=PATH the routing beats and descriptors come from the
  // reference model's files PATH.route and PATH.desc.
  route_t      vector_route [MAX_VECTORS];
  descriptor_t vector_desc  [MAX_VECTORS * CHOICES];
  int          vector_tokens = 0;
  int          vector_descs  = 0;
  int          vector_next   = 0;
  bit          use_vectors   = 1'b0;
  bit          wrap_mode     = 1'b0;

  function automatic route_t random_route(int index);
    route_t r;
    int     spread;
    r.first = (index == 0) || (!wrap_mode && $urandom % 16 == 0);
    r.token = 16'($urandom);
    spread  = 1 + ($urandom % 4);
    if (wrap_mode) begin
      for (int j = 0; j < CHOICES; j++) begin
        r.expert[8*j +: 8]   = 8'(40 + j);
        r.weight[16*j +: 16] = 16'($urandom);
      end
      return r;
    end
    for (int j = 0; j < CHOICES; j++) begin
      int base;
      base = ($urandom % spread == 0) ? ($urandom % 256) : ((index * 37) % 256);
      r.expert[8*j +: 8]   = 8'(($urandom % 3 == 0 && j > 0) ? int'(r.expert[8*(j-1) +: 8]) : base + j % spread);
      r.weight[16*j +: 16] = 16'($urandom);
    end
    return r;
  endfunction

  // ----------------------------------------------------------------
  // Pending-token model
  // ----------------------------------------------------------------

  // Token k of the run has its queue entry and its routing beat from the
  // cycle that makes it. The queue's head is the oldest token that the
  // engine has not popped, and a token is pending until its last
  // descriptor is transferred.
  typedef struct {
    int     base;
    int     count;
    int     tag;
    longint done_at;
    longint visible;
    longint taken;
  } pending_t;

  pending_t tok [$];
  int       tokens_planned = 400;
  int       tokens_made    = 0;
  int       tokens_popped  = 0;
  int       tokens_retired = 0;
  int       ready_pct      = 100;
  int       commit_delay   = 0;

  function automatic bit entry_done(int index, longint at);
    return index < tokens_made && tok[index].done_at <= at;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      check(retire == (desc_valid && desc_ready && desc_last), "retire differs from the last descriptor's transfer");
      if (pop)
        tokens_popped++;
      if (retire)
        tokens_retired++;
    end
  end

  // ----------------------------------------------------------------
  // Cycle process
  // ----------------------------------------------------------------

  route_t route_q [$];
  int     route_sent = 0;
  bit     route_taken = 1'b0;
  int     descs_seen = 0;
  int     first_seen = -1;
  longint last_transfer = -1;
  int     latency_checks = 0;
  bit     full_rate = 1'b1;
  int     route_gap = 0;

  // Inputs for the coming edge are driven first, then the transfers
  // at that edge are judged from them and the registered outputs.
  always @(negedge clk) begin
    if (rst_n) begin

      // new pending token
      if (tokens_made < tokens_planned && tokens_made - tokens_retired < PENDING_TOKENS && ($urandom % 4 == 0)) begin
        pending_t t;
        t.base    = $urandom % 512;
        t.count   = $urandom % 64;
        t.tag     = tokens_made % 128;
        t.done_at = cycle + ($urandom % (commit_delay + 1));
        t.visible = (t.done_at > cycle) ? t.done_at : cycle + 1;
        t.taken   = -1;
        tok.push_back(t);
        route_q.push_back(use_vectors ? vector_route[tokens_made] : random_route(tokens_made));
        tokens_made++;
      end

      // token queue view
      head_done  = entry_done(tokens_popped, cycle + 1);
      next_done  = entry_done(tokens_popped + 1, cycle + 1);
      head_base  = tokens_popped < tokens_made ? 9'(tok[tokens_popped].base) : '0;
      head_count = tokens_popped < tokens_made ? 6'(tok[tokens_popped].count) : '0;
      head_tag   = tokens_popped < tokens_made ? 7'(tok[tokens_popped].tag) : '0;

      // routing stream in token order, sometimes late
      if (route_taken) begin
        route_valid = 1'b0;
        route_taken = 1'b0;
      end
      if (!route_valid && route_sent < tokens_made) begin
        if (route_gap > 0) begin
          route_gap--;
        end else begin
          route_valid  = 1'b1;
          route_first  = route_q[route_sent].first;
          route_token  = route_q[route_sent].token;
          route_expert = route_q[route_sent].expert;
          route_weight = route_q[route_sent].weight;
          route_gap    = (ready_pct < 100) ? ($urandom % 4) : 0;
        end
      end

      desc_ready = ($urandom % 100) < ready_pct;

      // descriptor transfer
      if (desc_valid && desc_ready) begin
        descriptor_t d;
        if (expected.size() == 0) begin
          check(1'b0, "descriptor without a routing beat");
        end else begin
          int k;
          d = expected.pop_front();
          k = expected_index.pop_front();
          check(desc_token == d.token, $sformatf("desc_token %h, expected %h", desc_token, d.token));
          check(desc_rank == d.rank, $sformatf("desc_rank %0d, expected %0d", desc_rank, d.rank));
          check(desc_slot == d.slot, $sformatf("rank %0d desc_slot %0d, expected %0d", d.rank, desc_slot, d.slot));
          check(desc_experts == d.experts, $sformatf("desc_experts %h, expected %h", desc_experts, d.experts));
          check(desc_weight == d.weight, $sformatf("rank %0d desc_weight %h, expected %h", d.rank, desc_weight, d.weight));
          check(desc_last == d.last, "desc_last");
          check(desc_base == 9'(tok[k].base) && desc_count == 6'(tok[k].count)
                && desc_tag == 7'(tok[k].tag), $sformatf("token %0d fields", k));
          if (use_vectors) begin
            check(vector_next < vector_descs && {desc_token, desc_rank, desc_slot, desc_experts, desc_weight, desc_last}
                  == vector_desc[vector_next], $sformatf("descriptor %0d differs from the model's", vector_next));
            vector_next++;
          end

          // A token's first descriptor leaves three edges after both its
          // commit and its routing beat have reached the engine, and at
          // once after the descriptors of the token before it.
          if (k != first_seen) begin
            longint earliest;
            earliest = (tok[k].visible > tok[k].taken) ? tok[k].visible + 3 : tok[k].taken + 3;
            check(cycle + 1 >= earliest,
                  $sformatf("token %0d: first descriptor at edge %0d, before its commit and routing allow (%0d)",
                            k, cycle + 1, earliest));
            if (full_rate) begin
              if (last_transfer + 1 > earliest)
                earliest = last_transfer + 1;
              check(cycle + 1 == earliest,
                    $sformatf("token %0d: first descriptor at edge %0d, expected %0d", k, cycle + 1, earliest));
              latency_checks++;
            end
            first_seen = k;
          end
          last_transfer = cycle + 1;
        end
        descs_seen++;
      end

      // The head leaves at the load of its last descriptor, before its
      // transfer.
      check(tokens_popped >= tokens_retired && tokens_popped <= tokens_retired + 1,
            $sformatf("%0d tokens popped and %0d retired", tokens_popped, tokens_retired));

      // routing transfer
      if (route_valid && route_ready) begin
        reference(route_q[route_sent], route_sent);
        tok[route_sent].taken = cycle + 1;
        route_sent++;
        route_taken = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    string path;
    int    waited;

    if ($value$plusargs("vectors=%s", path)) begin
      $readmemh({path, ".route"}, vector_route);
      $readmemh({path, ".desc"}, vector_desc);
      if (!$value$plusargs("tokens=%d", vector_tokens))
        vector_tokens = 0;
      if (!$value$plusargs("descs=%d", vector_descs))
        vector_descs = 0;
      use_vectors    = 1'b1;
      tokens_planned = vector_tokens;
      $display("reading %0d tokens and %0d descriptors from %s", vector_tokens, vector_descs, path);
    end

    // +wrap runs one rank past 65536 descriptors without a batch start
    if ($test$plusargs("wrap")) begin
      wrap_mode      = 1'b1;
      tokens_planned = 65600;
    end

    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // full rate first, then late commits that the engine waits for,
    // then back-pressure as well
    wait (tokens_made >= tokens_planned / 3);
    commit_delay = 40;
    wait (tokens_made >= 2 * tokens_planned / 3);
    full_rate    = 1'b0;
    ready_pct    = 60;
    commit_delay = 20;

    waited = 0;
    while ((descs_seen == 0 || tokens_retired < tokens_made || tokens_made < tokens_planned) && waited < 1000000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 1000000, "time-out");
    check(expected.size() == 0, $sformatf("%0d descriptors missing", expected.size()));
    check(latency_checks > 10, $sformatf("only %0d latency checks", latency_checks));
    if (use_vectors)
      check(vector_next == vector_descs, $sformatf("%0d of %0d model descriptors seen", vector_next, vector_descs));

    $display("descriptor: %0d tokens, %0d descriptors, %0d checks, %0d errors",
             tokens_made, descs_seen, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("BENCH FAIL: watchdog at edge %0d", cycle);
    $finish;
  end

endmodule
