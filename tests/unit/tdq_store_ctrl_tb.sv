// ------------------------------------------------------------------
// tdq_store_ctrl_tb.sv
// Store controller: releases, ring limits and read issue
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tdq_store_ctrl_tb;

  import tdq_pkg::*;

  localparam int FIFO_LATENCY = 4;

  // ----------------------------------------------------------------
  // Clock, reset and pins
  // ----------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic                        block_alloc     = 1'b0;
  logic                        token_start     = 1'b0;
  logic                        token_end       = 1'b0;
  logic [TOKEN_TAG_BITS-1:0]   token_end_tag   = '0;
  logic [BLOCK_INDEX_BITS-1:0] token_end_count = '0;
  logic [SLOT_BITS-1:0]        alloc_slot;
  logic [SLOT_BITS:0]          stored_slots;
  logic [7:0]                  stored_tokens;
  logic                        store_high;
  logic                        store_empty;
  logic                        token_released;

  logic                        req_valid   [2] = '{1'b0, 1'b0};
  logic                        req_ready   [2];
  logic [SLOT_BITS-1:0]        req_slot    [2] = '{'0, '0};
  logic [BLOCK_INDEX_BITS-1:0] req_count   [2] = '{'0, '0};
  logic                        req_release [2] = '{1'b0, 1'b0};

  logic                        scale_next_valid = 1'b0;
  logic [2:0]                  scale_next_owner = '0;
  logic                        credit      [2] = '{1'b0, 1'b0};
  logic                        ret_valid   [2] = '{1'b0, 1'b0};
  logic                        ret_release [2] = '{1'b0, 1'b0};
  logic [TOKEN_TAG_BITS-1:0]   ret_tag     [2] = '{'0, '0};

  logic                        cmd_valid   [2];
  logic [SLOT_BITS-1:0]        cmd_slot    [2];
  logic                        cmd_beat    [2];
  logic                        cmd_last    [2];
  logic                        cmd_release [2];
  logic                        cmd_store_high;

  tdq_store_ctrl dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .port_enable      (rst_n),
    .block_alloc      (block_alloc),
    .token_start      (token_start),
    .token_end        (token_end),
    .token_end_tag    (token_end_tag),
    .token_end_count  (token_end_count),
    .alloc_slot       (alloc_slot),
    .stored_slots     (stored_slots),
    .stored_tokens    (stored_tokens),
    .store_high       (store_high),
    .store_empty      (store_empty),
    .token_released   (token_released),
    .egr0_req_valid   (req_valid[0]),
    .egr0_req_ready   (req_ready[0]),
    .egr0_req_slot    (req_slot[0]),
    .egr0_req_count   (req_count[0]),
    .egr0_req_release (req_release[0]),
    .egr1_req_valid   (req_valid[1]),
    .egr1_req_ready   (req_ready[1]),
    .egr1_req_slot    (req_slot[1]),
    .egr1_req_count   (req_count[1]),
    .egr1_req_release (req_release[1]),
    .scale_next_valid (scale_next_valid),
    .scale_next_owner (scale_next_owner),
    .credit0          (credit[0]),
    .credit1          (credit[1]),
    .return0_valid    (ret_valid[0]),
    .return0_release  (ret_release[0]),
    .return0_tag      (ret_tag[0]),
    .return1_valid    (ret_valid[1]),
    .return1_release  (ret_release[1]),
    .return1_tag      (ret_tag[1]),
    .cmd0_valid       (cmd_valid[0]),
    .cmd0_slot        (cmd_slot[0]),
    .cmd0_beat        (cmd_beat[0]),
    .cmd0_last        (cmd_last[0]),
    .cmd0_release     (cmd_release[0]),
    .cmd1_valid       (cmd_valid[1]),
    .cmd1_slot        (cmd_slot[1]),
    .cmd1_beat        (cmd_beat[1]),
    .cmd1_last        (cmd_last[1]),
    .cmd1_release     (cmd_release[1]),
    .cmd_store_high   (cmd_store_high)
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
  // Token and request model
  // ----------------------------------------------------------------

  typedef struct {
    int     base;
    int     blocks;
    int     tag;
    longint eligible;
  } token_t;

  typedef struct {
    int     token;
    int     port;
    int     base;
    int     count;
    bit     release_flag;
    longint accepted;
    longint returned;
  } request_t;

  token_t   tokens [$];
  request_t requests [$];
  int       slot_tag [512];
  int       tokens_started = 0;
  int       slots_allocated = 0;
  int       releases_acted = 0;
  int       released_seen = 0;

  // Beat commands expected per port, in request order.
  typedef struct {
    int request;
    int slot;
    int beat;
    bit last;
    bit release_flag;
  } command_t;

  command_t expected_command [2][$];

  // A release becomes eligible at the edge where the last of its own
  // request and every request accepted on either port up to its
  // acceptance edge has left the port. It is evaluated every cycle, so
  // the first cycle it holds gives that edge.
  int oldest_open = 0;
  int waiting_release [$];

  function automatic void update_eligibility(longint leave_edge);
    int still_waiting [$];
    while (oldest_open < requests.size() && requests[oldest_open].returned >= 0)
      oldest_open++;
    foreach (waiting_release[i]) begin
      int r;
      bit complete;
      r        = waiting_release[i];
      complete = requests[r].returned >= 0;
      for (int k = oldest_open; k < requests.size(); k++) begin
        if (requests[k].accepted >= 0 && requests[k].accepted <= requests[r].accepted
            && requests[k].returned < 0)
          complete = 1'b0;
      end
      if (complete)
        tokens[requests[r].token].eligible = leave_edge;
      else
        still_waiting.push_back(r);
    end
    waiting_release = still_waiting;
  endfunction

  // ----------------------------------------------------------------
  // Knobs
  // ----------------------------------------------------------------

  bit port_stall   [2] = '{1'b0, 1'b0};
  int pop_pct      [2] = '{100, 100};
  int scale_pct    = 0;
  bit dispatch_on  = 1'b0;
  int dispatch_max_blocks = 4;
  int dispatch_tokens_left = 0;
  bit ni_on        = 1'b0;
  int ni_split     = 2;

  // ----------------------------------------------------------------
  // Dispatch model
  // ----------------------------------------------------------------

  int dispatch_blocks_left = 0;
  int dispatch_gap = 0;

  task automatic drive_dispatch();
    block_alloc = 1'b0;
    token_start = 1'b0;
    token_end   = 1'b0;
    if (dispatch_gap > 0) begin
      dispatch_gap--;
      return;
    end
    if (dispatch_blocks_left == 0) begin
      token_t t;
      if (!dispatch_on || dispatch_tokens_left == 0)
        return;
      if (stored_tokens >= 8'(MAX_STORED_TOKENS) || stored_slots >= 10'(SLOTS))
        return;
      t.base     = slots_allocated % 512;
      t.blocks   = 1 + ($urandom % dispatch_max_blocks);
      t.tag      = tokens_started % 128;
      t.eligible = -1;
      check(alloc_slot == 9'(t.base), $sformatf("alloc_slot %0d, expected %0d", alloc_slot, t.base));
      tokens.push_back(t);
      tokens_started++;
      dispatch_tokens_left--;
      dispatch_blocks_left = t.blocks;
      token_start = 1'b1;
    end else if (stored_slots >= 10'(SLOTS)) begin
      return;
    end
    block_alloc = 1'b1;
    slot_tag[slots_allocated % 512] = tokens[$].tag;
    slots_allocated++;
    dispatch_blocks_left--;
    dispatch_gap = 1;
    if (dispatch_blocks_left == 0) begin
      token_end       = 1'b1;
      token_end_tag   = 7'(tokens[$].tag);
      token_end_count = 6'(tokens[$].blocks - 1);
    end
  endtask

  // ----------------------------------------------------------------
  // Network interface model
  // ----------------------------------------------------------------

  // A presented request is accepted at the next edge when ready is
  // high now, because ready only changes on the clock.
  int presented [2] = '{-1, -1};

  function automatic void accept_request(int index);
    requests[index].accepted = cycle + 1;
    if (requests[index].release_flag)
      waiting_release.push_back(index);
    for (int i = 0; i < 2 * (requests[index].count + 1); i++) begin
      command_t c;
      c.request      = index;
      c.slot         = (requests[index].base + i / 2) % 512;
      c.beat         = i % 2;
      c.last         = (i == 2 * requests[index].count + 1);
      c.release_flag = requests[index].release_flag;
      expected_command[requests[index].port].push_back(c);
    end
  endfunction

  function automatic int new_request(int token, int port, bit release_flag);
    request_t r;
    r.token        = token;
    r.port         = port;
    r.base         = tokens[token].base;
    r.count        = tokens[token].blocks - 1;
    r.release_flag = release_flag;
    r.accepted     = -1;
    r.returned     = -1;
    requests.push_back(r);
    return requests.size() - 1;
  endfunction

  // Presents the requests waiting in presented[]. With same_cycle both
  // wait until they can be accepted together.
  bit same_cycle = 1'b0;

  task automatic present_requests();
    bit together_ok;
    together_ok = !same_cycle || (presented[0] >= 0 && presented[1] >= 0 && req_ready[0] && req_ready[1]);
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      if (presented[p] >= 0 && together_ok) begin
        req_valid[p]   = 1'b1;
        req_slot[p]    = 9'(requests[presented[p]].base);
        req_count[p]   = 6'(requests[presented[p]].count);
        req_release[p] = requests[presented[p]].release_flag;
        if (req_ready[p]) begin
          accept_request(presented[p]);
          presented[p] = -1;
        end
      end
    end
  endtask

  // Random requests: a token's requests are issued one at a time, the
  // release last, so every other request is accepted before it.
  int ni_token = 0;
  int ni_part  = 0;
  int ni_parts = 0;

  function automatic void next_random_request();
    int port;
    if (!ni_on || ni_token >= tokens.size())
      return;
    if (dispatch_blocks_left != 0 && ni_token == tokens.size() - 1)
      return;
    if (presented[0] >= 0 || presented[1] >= 0)
      return;
    if (ni_part == 0)
      ni_parts = 1 + ($urandom % ni_split);
    port = $urandom % 2;
    presented[port] = new_request(ni_token, port, ni_part == ni_parts - 1);
    ni_part++;
    if (ni_part == ni_parts) begin
      ni_part = 0;
      ni_token++;
    end
  endfunction

  function automatic void post_request(int token, int port, bit release_flag);
    presented[port] = new_request(token, port, release_flag);
  endfunction

  // ----------------------------------------------------------------
  // Egress path model
  // ----------------------------------------------------------------

  typedef struct {
    command_t command;
    longint   ready;
  } flight_t;

  flight_t in_flight [2][$];
  int      return_pending_tag [2];
  bit      return_pending_release [2];
  bit      return_pending [2] = '{1'b0, 1'b0};

  task automatic drive_egress();
    for (int p = 0; p < 2; p++) begin
      credit[p]      = 1'b0;
      ret_valid[p]   = return_pending[p];
      ret_release[p] = return_pending_release[p];
      ret_tag[p]     = 7'(return_pending_tag[p]);
      return_pending[p] = 1'b0;
      check(in_flight[p].size() <= EGR_FIFO_DEPTH,
            $sformatf("port %0d has %0d beats beyond the credits", p, in_flight[p].size()));
      if (!port_stall[p] && in_flight[p].size() != 0 && in_flight[p][0].ready <= cycle
          && ($urandom % 100) < pop_pct[p]) begin
        flight_t f;
        f = in_flight[p].pop_front();
        credit[p] = 1'b1;
        if (f.command.last) begin
          requests[f.command.request].returned = cycle + 1;
          return_pending[p]         = 1'b1;
          return_pending_release[p] = f.command.release_flag;
          return_pending_tag[p]     = slot_tag[f.command.slot];
        end
      end
    end
    update_eligibility(cycle + 1);
  endtask

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------

  int     commands_seen = 0;
  logic   scale_valid_last = 1'b0;
  logic [2:0] scale_owner_last = '0;
  logic [SLOT_BITS:0] stored_slots_last = '0;
  logic   store_high_last = 1'b0;

  task automatic check_outputs();
    int freed_tokens;
    int freed_slots;

    // commands
    for (int p = 0; p < 2; p++) begin
      if (cmd_valid[p]) begin
        if (expected_command[p].size() == 0) begin
          check(1'b0, $sformatf("port %0d command without a request", p));
        end else begin
          command_t c;
          flight_t  f;
          c = expected_command[p].pop_front();
          check(cmd_slot[p] == 9'(c.slot) && cmd_beat[p] == 1'(c.beat),
                $sformatf("port %0d command slot %0d beat %0d, expected %0d %0d",
                          p, cmd_slot[p], cmd_beat[p], c.slot, c.beat));
          check(cmd_last[p] == c.last, $sformatf("port %0d command last", p));
          check(cmd_release[p] == c.release_flag, $sformatf("port %0d command release", p));
          f.command = c;
          f.ready   = cycle + FIFO_LATENCY;
          in_flight[p].push_back(f);
        end
        commands_seen++;
      end
    end

    // scale macro schedule
    for (int p = 0; p < 2; p++) begin
      check(!(cmd_valid[p] && !cmd_beat[p] && scale_valid_last && cmd_slot[p][2:0] == scale_owner_last),
            $sformatf("port %0d beat-0 read meets the scale write of slice %0d", p, scale_owner_last));
    end
    check(!(cmd_valid[0] && cmd_valid[1] && !cmd_beat[0] && !cmd_beat[1]
            && cmd_slot[0][2:0] == cmd_slot[1][2:0]),
          "beat-0 reads of both ports in one slice");

    // store level flags
    check(store_high == (stored_slots_last > 10'(STORE_HIGH_SLOTS)),
          $sformatf("store_high %b with %0d slots", store_high, stored_slots_last));
    check(cmd_store_high == store_high_last, "cmd_store_high lags store_high by one edge");
    check(store_empty == (stored_slots == 0), "store_empty");
    check(stored_slots <= 10'(SLOTS), $sformatf("stored_slots %0d", stored_slots));
    check(stored_tokens <= 8'(MAX_STORED_TOKENS), $sformatf("stored_tokens %0d", stored_tokens));
    stored_slots_last = stored_slots;
    store_high_last   = store_high;

    // freed tokens are an eligible prefix in allocation order
    freed_tokens = tokens_started - int'(stored_tokens);
    freed_slots  = 0;
    for (int t = 0; t < freed_tokens; t++) begin
      check(tokens[t].eligible >= 0 && tokens[t].eligible < cycle,
            $sformatf("token %0d freed before its release was complete", t));
      freed_slots += tokens[t].blocks;
    end
    check(int'(stored_slots) == slots_allocated - freed_slots,
          $sformatf("stored_slots %0d, expected %0d", stored_slots, slots_allocated - freed_slots));
    if (token_released)
      released_seen++;
  endtask

  // ----------------------------------------------------------------
  // Cycle process
  // ----------------------------------------------------------------

  bit directed_mode = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      check_outputs();
      drive_egress();
      drive_dispatch();
      if (!directed_mode)
        next_random_request();
      present_requests();
      scale_next_valid = ($urandom % 100) < scale_pct;
      scale_next_owner = 3'($urandom);
      scale_valid_last = scale_next_valid;
      scale_owner_last = scale_next_owner;
    end
  end

  // ----------------------------------------------------------------
  // Scenarios
  // ----------------------------------------------------------------

  task automatic settle(int limit, string what);
    int waited;
    waited = 0;
    while ((stored_tokens != 0 || dispatch_blocks_left != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(stored_tokens == 0 && stored_slots == 0, $sformatf("%s: store not empty", what));
  endtask

  task automatic dispatch_tokens(int count, int max_blocks);
    dispatch_max_blocks  = max_blocks;
    dispatch_tokens_left = count;
    dispatch_on          = 1'b1;
    wait (dispatch_tokens_left == 0 && dispatch_blocks_left == 0);
    @(posedge clk);
    dispatch_on = 1'b0;
  endtask

  // A two-request token whose release travels on one port while the
  // other port is stalled. The slots stay stored until the stalled port
  // returns, whichever port carries the release.
  task automatic stalled_release(int release_port, bit together);
    int token;
    int held;
    token = tokens.size();
    $display("stalled release on port %0d, together %0d, at edge %0d", release_port, together, cycle);
    dispatch_tokens(1, 3);
    repeat (4) @(posedge clk);
    port_stall[1 - release_port] = 1'b1;
    same_cycle = together;
    if (together) begin
      post_request(token, 1 - release_port, 1'b0);
      post_request(token, release_port, 1'b1);
      wait (presented[0] < 0 && presented[1] < 0);
      check(requests[requests.size() - 1].accepted == requests[requests.size() - 2].accepted,
            "requests were not accepted in one cycle");
    end else begin
      post_request(token, 1 - release_port, 1'b0);
      wait (presented[1 - release_port] < 0);
      post_request(token, release_port, 1'b1);
      wait (presented[release_port] < 0);
    end
    same_cycle = 1'b0;
    wait (requests[requests.size() - 1].returned >= 0);
    held = stored_tokens;
    repeat (40) @(posedge clk);
    check(stored_tokens == 8'(held) && held != 0,
          $sformatf("release on port %0d acted while port %0d was stalled", release_port, 1 - release_port));
    port_stall[1 - release_port] = 1'b0;
    settle(200, "stalled release");
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // release rule, both orders and same-cycle acceptance
    directed_mode = 1'b1;
    ni_token      = 4;
    stalled_release(1, 1'b0);
    stalled_release(0, 1'b0);
    stalled_release(1, 1'b1);
    stalled_release(0, 1'b1);
    directed_mode = 1'b0;
    $display("directed releases done at edge %0d", cycle);

    // random traffic across the ring wrap
    scale_pct  = 40;
    pop_pct    = '{70, 90};
    ni_on      = 1'b1;
    ni_split   = 3;
    while (slots_allocated < 1100)
      dispatch_tokens(10, 32);
    settle(20000, "ring wrap");
    $display("random traffic done at edge %0d, %0d slots allocated", cycle, slots_allocated);

    // full ring: the store fills while the network interface waits
    ni_on = 1'b0;
    dispatch_max_blocks  = 64;
    dispatch_tokens_left = 100;
    dispatch_on          = 1'b1;
    wait (stored_slots == 10'(SLOTS));
    repeat (20) @(posedge clk);
    check(stored_slots == 10'(SLOTS) && store_high && cmd_store_high, "full ring flags");
    dispatch_tokens_left = 0;
    wait (dispatch_blocks_left == 0 || stored_slots == 10'(SLOTS));
    ni_on = 1'b1;
    wait (dispatch_blocks_left == 0);
    dispatch_on = 1'b0;
    settle(20000, "full ring");
    $display("full ring done at edge %0d", cycle);

    // token limit: one-block tokens fill the tag space
    ni_on = 1'b0;
    scale_pct = 0;
    dispatch_max_blocks  = 1;
    dispatch_tokens_left = 200;
    dispatch_on          = 1'b1;
    wait (stored_tokens == 8'(MAX_STORED_TOKENS));
    repeat (20) @(posedge clk);
    check(stored_tokens == 8'(MAX_STORED_TOKENS) && stored_slots == 10'(MAX_STORED_TOKENS),
          $sformatf("%0d tokens in %0d slots at the limit", stored_tokens, stored_slots));
    ni_on = 1'b1;
    wait (dispatch_tokens_left == 0 && dispatch_blocks_left == 0);
    dispatch_on = 1'b0;
    settle(20000, "token limit");
    $display("token limit done at edge %0d", cycle);

    check(released_seen == tokens_started, $sformatf("%0d releases for %0d tokens", released_seen, tokens_started));
    check(expected_command[0].size() == 0 && expected_command[1].size() == 0, "commands missing");
    $display("store_ctrl: %0d tokens, %0d slots, %0d commands, %0d checks, %0d errors",
             tokens_started, slots_allocated, commands_seen, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #400us;
    $error("watchdog");
    $display("BENCH FAIL: watchdog at edge %0d", cycle);
    $finish;
  end

endmodule
