// ------------------------------------------------------------------
// tdq_tb.sv
// Top-level testbench of sumbing_tdq
// ------------------------------------------------------------------

module tdq_tb;

  import tdq_tb_pkg::*;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_TOKENS      = 12'h00C;
  localparam logic [11:0] REG_BLOCKS      = 12'h010;
  localparam logic [11:0] REG_DESCRIPTORS = 12'h014;
  localparam logic [11:0] REG_RELEASES    = 12'h018;
  localparam logic [11:0] REG_COMBINED    = 12'h01C;
  localparam logic [31:0] ID_VALUE        = 32'h5444_5101;
  localparam logic [31:0] STATUS_IDLE     = 32'h0000_0006;

  localparam logic [11:0] UNMAPPED [9]    = '{12'h020, 12'h024, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
                                              12'h001, 12'h006, 12'h00B};

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  real  period_ns      = 1.0;
  real  hclk_period_ns = 2.5;
  real  hclk_phase_ns  = 0.3;
  logic clk            = 1'b0;
  logic hclk           = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    hclk_period_ns = 2.5 * period_ns;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns))
      hclk_phase_ns = 0.3 * period_ns;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(hclk_period_ns / 2.0) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic          rst_n = 1'b0;
  logic          hresetn;

  logic          disp_valid;
  logic          disp_ready;
  logic [1023:0] disp_data;
  logic          disp_last;

  logic          route_valid;
  logic          route_ready;
  logic [63:0]   route_expert;
  logic [127:0]  route_weight;
  logic [15:0]   route_token;
  logic          route_first;

  logic          desc_valid;
  logic          desc_ready;
  logic [15:0]   desc_token;
  logic [4:0]    desc_rank;
  logic [15:0]   desc_slot;
  logic [8:0]    desc_base;
  logic [5:0]    desc_count;
  logic [6:0]    desc_tag;
  logic [7:0]    desc_experts;
  logic [127:0]  desc_weight;
  logic          desc_last;

  logic          egr0_req_valid;
  logic          egr0_req_ready;
  logic [8:0]    egr0_req_slot;
  logic [5:0]    egr0_req_count;
  logic          egr0_req_release;
  logic          egr0_valid;
  logic          egr0_ready;
  logic [511:0]  egr0_data;
  logic [7:0]    egr0_scale;
  logic [12:0]   egr0_tag;
  logic          egr0_last;

  logic          egr1_req_valid;
  logic          egr1_req_ready;
  logic [8:0]    egr1_req_slot;
  logic [5:0]    egr1_req_count;
  logic          egr1_req_release;
  logic          egr1_valid;
  logic          egr1_ready;
  logic [511:0]  egr1_data;
  logic [7:0]    egr1_scale;
  logic [12:0]   egr1_tag;
  logic          egr1_last;

  logic          comb_in_valid;
  logic          comb_in_ready;
  logic [511:0]  comb_in_data;
  logic [7:0]    comb_in_scale;
  logic [15:0]   comb_in_weight;
  logic          comb_in_last;
  logic          comb_out_valid;
  logic          comb_out_ready;
  logic [1023:0] comb_out_data;
  logic          comb_out_last;

  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic [4:0]    scan_out;

  sumbing_tdq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .scan_in          (5'h00),
    .scan_out         (scan_out),

    .disp_valid       (disp_valid),
    .disp_ready       (disp_ready),
    .disp_data        (disp_data),
    .disp_last        (disp_last),

    .route_valid      (route_valid),
    .route_ready      (route_ready),
    .route_expert     (route_expert),
    .route_weight     (route_weight),
    .route_token      (route_token),
    .route_first      (route_first),

    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_token       (desc_token),
    .desc_rank        (desc_rank),
    .desc_slot        (desc_slot),
    .desc_base        (desc_base),
    .desc_count       (desc_count),
    .desc_tag         (desc_tag),
    .desc_experts     (desc_experts),
    .desc_weight      (desc_weight),
    .desc_last        (desc_last),

    .egr0_req_valid   (egr0_req_valid),
    .egr0_req_ready   (egr0_req_ready),
    .egr0_req_slot    (egr0_req_slot),
    .egr0_req_count   (egr0_req_count),
    .egr0_req_release (egr0_req_release),
    .egr0_valid       (egr0_valid),
    .egr0_ready       (egr0_ready),
    .egr0_data        (egr0_data),
    .egr0_scale       (egr0_scale),
    .egr0_tag         (egr0_tag),
    .egr0_last        (egr0_last),

    .egr1_req_valid   (egr1_req_valid),
    .egr1_req_ready   (egr1_req_ready),
    .egr1_req_slot    (egr1_req_slot),
    .egr1_req_count   (egr1_req_count),
    .egr1_req_release (egr1_req_release),
    .egr1_valid       (egr1_valid),
    .egr1_ready       (egr1_ready),
    .egr1_data        (egr1_data),
    .egr1_scale       (egr1_scale),
    .egr1_tag         (egr1_tag),
    .egr1_last        (egr1_last),

    .comb_in_valid    (comb_in_valid),
    .comb_in_ready    (comb_in_ready),
    .comb_in_data     (comb_in_data),
    .comb_in_scale    (comb_in_scale),
    .comb_in_weight   (comb_in_weight),
    .comb_in_last     (comb_in_last),
    .comb_out_valid   (comb_out_valid),
    .comb_out_ready   (comb_out_ready),
    .comb_out_data    (comb_out_data),
    .comb_out_last    (comb_out_last),

    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // ----------------------------------------------------------------
  // Agents
  // ----------------------------------------------------------------

  tdq_dispatch_agent u_dispatch (
    .clk        (clk),
    .disp_ready (disp_ready),
    .disp_valid (disp_valid),
    .disp_data  (disp_data),
    .disp_last  (disp_last)
  );

  tdq_scheduler_model u_scheduler (
    .clk          (clk),
    .route_ready  (route_ready),
    .route_valid  (route_valid),
    .route_expert (route_expert),
    .route_weight (route_weight),
    .route_token  (route_token),
    .route_first  (route_first),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_token   (desc_token),
    .desc_rank    (desc_rank),
    .desc_slot    (desc_slot),
    .desc_base    (desc_base),
    .desc_count   (desc_count),
    .desc_tag     (desc_tag),
    .desc_experts (desc_experts),
    .desc_weight  (desc_weight),
    .desc_last    (desc_last)
  );

  tdq_ni_model u_ni (
    .clk              (clk),
    .egr0_req_valid   (egr0_req_valid),
    .egr0_req_ready   (egr0_req_ready),
    .egr0_req_slot    (egr0_req_slot),
    .egr0_req_count   (egr0_req_count),
    .egr0_req_release (egr0_req_release),
    .egr0_valid       (egr0_valid),
    .egr0_ready       (egr0_ready),
    .egr0_data        (egr0_data),
    .egr0_scale       (egr0_scale),
    .egr0_tag         (egr0_tag),
    .egr0_last        (egr0_last),
    .egr1_req_valid   (egr1_req_valid),
    .egr1_req_ready   (egr1_req_ready),
    .egr1_req_slot    (egr1_req_slot),
    .egr1_req_count   (egr1_req_count),
    .egr1_req_release (egr1_req_release),
    .egr1_valid       (egr1_valid),
    .egr1_ready       (egr1_ready),
    .egr1_data        (egr1_data),
    .egr1_scale       (egr1_scale),
    .egr1_tag         (egr1_tag),
    .egr1_last        (egr1_last)
  );

  tdq_combine_agent u_combine (
    .clk            (clk),
    .comb_in_valid  (comb_in_valid),
    .comb_in_ready  (comb_in_ready),
    .comb_in_data   (comb_in_data),
    .comb_in_scale  (comb_in_scale),
    .comb_in_weight (comb_in_weight),
    .comb_in_last   (comb_in_last),
    .comb_out_valid (comb_out_valid),
    .comb_out_ready (comb_out_ready),
    .comb_out_data  (comb_out_data),
    .comb_out_last  (comb_out_last)
  );

  tdq_ahb_master u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // ----------------------------------------------------------------
  // Ports while the core is in reset
  // ----------------------------------------------------------------

  // Counted in clk edges after rst_n changes. Ports are low after the
  // fifth edge of a fall and stay low through the seventh edge of a
  // rise. A ready with no other reason to be low is high by the twelfth,
  // and disp_ready follows once the core has taken CTRL again.
  localparam longint PORT_DROP_EDGES   = 5;
  localparam longint PORT_RISE_EDGES   = 7;
  localparam longint PORT_READY_EDGES  = 12;
  localparam longint CTRL_RELOAD_EDGES = 42;
  localparam int     PORTS             = 5;

  string  ready_name [PORTS] = '{"disp_ready", "route_ready", "egr0_req_ready", "egr1_req_ready", "comb_in_ready"};
  bit     window_open        = 1;
  longint window_from        = PORT_DROP_EDGES;
  bit     window_release     = 0;
  longint assert_edge        = 0;
  longint release_edge       = 0;
  bit     ready_rose      [PORTS] = '{default: 0};
  longint ready_rise_edge [PORTS] = '{default: -1};
  bit     expect_dispatch_ready = 1;

  always @(posedge clk) begin
    logic ready [PORTS];
    ready = '{disp_ready, route_ready, egr0_req_ready, egr1_req_ready, comb_in_ready};

    if (window_open && cycle >= window_from) begin
      judging = 1;
      for (int i = 0; i < PORTS; i++) begin
        if (!ready_rose[i] && ready[i] !== 1'b0) begin
          if (window_release && cycle >= release_edge + PORT_RISE_EDGES && ready[i] === 1'b1) begin
            ready_rose[i]      = 1;
            ready_rise_edge[i] = cycle;
          end else begin
            fail($sformatf("%s is %b while the core is in reset", ready_name[i], ready[i]));
          end
        end
      end

      if (!window_release || cycle < release_edge + PORT_RISE_EDGES)
        if ({desc_valid, egr0_valid, egr1_valid, comb_out_valid} !== 4'b0000)
          fail($sformatf("output valid while the core is in reset (desc %b egr0 %b egr1 %b comb_out %b)",
                         desc_valid, egr0_valid, egr1_valid, comb_out_valid));

      if (window_release && cycle == release_edge + PORT_READY_EDGES)
        for (int i = 2; i < PORTS; i++)
          if (!ready_rose[i])
            fail($sformatf("%s not high by the twelfth edge after rst_n rose", ready_name[i]));

      if (window_release && cycle >= release_edge + CTRL_RELOAD_EDGES) begin
        if (expect_dispatch_ready && !ready_rose[0])
          fail("disp_ready did not rise within 40 cycles after rst_n rose");
        window_open = 0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Reset sequences
  // ----------------------------------------------------------------

  task automatic assert_core_reset();
    rst_n          = 1'b0;
    core_reset_low = 1;
    assert_edge    = cycle;
    window_from    = cycle + PORT_DROP_EDGES;
    window_release = 0;
    window_open    = 1;
    for (int i = 0; i < PORTS; i++)
      ready_rose[i] = 0;
  endtask

  // The design has cleared its core once the ports are down, so the
  // bench view is cleared at the falling edge after that.
  task automatic clear_after_reset();
    while (cycle < assert_edge + PORT_DROP_EDGES)
      @(negedge clk);
    clear_core_state();
  endtask

  task automatic release_core_reset(longint length);
    while (cycle < assert_edge + length)
      @(negedge clk);
    rst_n          = 1'b1;
    core_reset_low = 0;
    release_edge   = cycle;
    window_release = 1;
  endtask

  task automatic core_reset(longint length);
    @(negedge clk);
    assert_core_reset();
    clear_after_reset();
    release_core_reset(length);
  endtask

  task automatic wait_window();
    while (window_open)
      @(negedge clk);
  endtask

  // ----------------------------------------------------------------
  // Test helpers
  // ----------------------------------------------------------------

  longint watchdog_edges = 60000;

  always @(posedge clk) begin
    if (cycle == watchdog_edges) begin
      fail("watchdog: the run did not finish");
      $finish;
    end
  end

  task automatic cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic bit traffic_done();
    return core_quiet() && ni_inbox.size() == 0 && route_plan.size() == 0 &&
           ni_issue[0].size() == 0 && ni_issue[1].size() == 0 && pending_releases.size() == 0;
  endfunction

  task automatic wait_quiet(longint limit = 20000);
    longint start;
    start = cycle;
    while (!traffic_done()) begin
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain: %0d tokens held, %0d planned, %0d descriptors owed, %0d combine beats owed",
                       tokens.num(), dispatch_plan.size(), expected_descriptors.size(), combine_expected.size()));
        $finish;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_tokens(int count, longint limit, string what);
    longint start;
    start = cycle;
    while (count_tokens < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d tokens taken, %0d expected", what, count_tokens, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_slots(int count, longint limit, string what);
    longint start;
    start = cycle;
    while (count_slots < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d slots taken, %0d expected", what, count_slots, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic check_counters();
    cycles(40);
    u_ahb.read_check(REG_TOKENS,      count_tokens);
    u_ahb.read_check(REG_BLOCKS,      count_blocks);
    u_ahb.read_check(REG_DESCRIPTORS, count_descriptors);
    u_ahb.read_check(REG_RELEASES,    count_releases);
    u_ahb.read_check(REG_COMBINED,    count_combined);
  endtask

  task automatic finish_test();
    wait_quiet();
    cycles(40);
    u_ahb.read_check(REG_STATUS, STATUS_IDLE);
    check_counters();
    u_ahb.wait_idle();
    cycles(4);
    $display("checked %0d tokens, %0d descriptors, %0d egress beats and %0d combine blocks in %0d clk cycles",
             total_tokens, total_descriptors, total_egress_beats, total_combine_blocks, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Start-up: both resets are low from time zero, rst_n for its minimum
  // of eight edges. The first AHB transfer is posted before hresetn
  // rises, so it goes out in the first hclk cycle after the reset.
  task automatic startup();
    void'(u_ahb.post_read(REG_ID, ID_VALUE));
    release_core_reset(8);
    wait_window();
  endtask

  function automatic void plan_tokens(int count, int max_blocks, int max_ranks, int data_mode);
    repeat (count)
      plan_token(make_token(random_range(1, max_blocks), random_range(1, max_ranks), data_mode));
  endfunction

  // A token planned with the hold set must wait. Clearing the hold
  // must let it in.
  task automatic verify_hold(bit held, string what);
    int tokens_before;
    tokens_before = count_tokens;
    plan_token(make_token(1, 1, DATA_LIGHT));
    if (held) begin
      cycles(60);
      if (count_tokens != tokens_before)
        fail($sformatf("%s: token taken while CTRL.dispatch_hold was set", what));
      u_ahb.write(REG_CTRL, 32'h0);
    end
    wait_tokens(tokens_before + 1, 100, $sformatf("%s: token not taken without CTRL.dispatch_hold", what));
  endtask

  bit background_ahb = 0;

  task automatic ahb_background(bit check);
    logic [31:0] status;
    while (background_ahb) begin
      if (check) begin
        u_ahb.read_check(REG_ID, ID_VALUE);
      end else begin
        u_ahb.read(REG_STATUS, status);
        if (int'(status[8:4]) > tdq_pkg::PENDING_TOKENS)
          fail($sformatf("STATUS shows %0d pending tokens", status[8:4]));
      end
      repeat (random_range(4, 30))
        @(posedge hclk);
    end
  endtask

  task automatic stall_windows(int count, bit desc, bit egress, bit combine);
    int kind;
    repeat (count) begin
      cycles(random_range(80, 250));
      kind = random_range(0, 3);
      if (kind == 0 && desc)
        desc_stall = 1;
      else if (kind == 1 && egress)
        egr_stall[0] = 1;
      else if (kind == 2 && egress)
        egr_stall[1] = 1;
      else if (combine)
        comb_out_stall = 1;
      cycles(random_range(30, 120));
      desc_stall     = 0;
      egr_stall[0]   = 0;
      egr_stall[1]   = 0;
      comb_out_stall = 0;
    end
  endtask

  // ----------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------

  // Bench side of the rate windows: dispatch without a gap and every
  // ready that the bench drives high.
  bit    rate_window = 0;
  real   rate_worst  = 0.0;
  string rate_misses [$];

  always @(posedge clk)
    if (rate_window && {disp_valid, desc_ready, egr0_ready, egr1_ready, comb_out_ready} !== 5'b11111)
      fail($sformatf("rate window with disp_valid %b desc_ready %b egr0_ready %b egr1_ready %b comb_out_ready %b",
                     disp_valid, desc_ready, egr0_ready, egr1_ready, comb_out_ready));

  // Cycles a block from the first beat of token first to that of token
  // first + count, every token of the same size
  task automatic dispatch_rate(int blocks, int first, int count);
    longint window_cycles;
    int     window_blocks;
    real    rate;

    while (!first_edge_log.exists(first))
      cycles(1);
    rate_window = 1;
    while (!first_edge_log.exists(first + count))
      cycles(1);
    rate_window = 0;

    window_cycles = first_edge_log[first + count] - first_edge_log[first];
    window_blocks = count * blocks;
    rate          = real'(window_cycles) / real'(window_blocks);
    $display("dispatch rate, %0d-block tokens: %0.3f cycles a block over %0d blocks", blocks, rate, window_blocks);
    if (window_cycles > 2 * window_blocks)
      rate_misses.push_back($sformatf("%0d-block tokens %0d cycles for %0d blocks", blocks, window_cycles, window_blocks));
    if (rate > rate_worst)
      rate_worst = rate;
  endtask

  // Two-rank tokens of one size back to back, alone in the design
  task automatic rate_stream(int blocks, int warm, int count);
    int first;

    first = token_count;
    for (int t = 0; t < warm + count + 1; t++)
      plan_token(make_token(blocks, 2, DATA_RANDOM));
    dispatch_rate(blocks, first + warm, count);
    wait_quiet();
  endtask

  // Sustained two-rank tokens of 56 blocks under combine and register
  // traffic, then streams of the other sizes with no other traffic. Each
  // rate starts after a warm-up, once the store holds its steady share
  // of tokens, and the figure is the worst of them.
  task automatic test_workload();
    string misses;

    watchdog_edges = 20000;
    startup();

    for (int t = 0; t < 20; t++)
      plan_token(make_token(56, 2, DATA_RANDOM));
    for (int b = 0; b < 110; b++)
      plan_combine(8, COMBINE_RANDOM);
    background_ahb = 1;
    fork
      ahb_background(0);
    join_none
    dispatch_rate(56, 4, 14);
    background_ahb = 0;
    u_ahb.wait_idle();
    wait_quiet();

    rate_stream(1,  16, 300);
    rate_stream(2,  16, 150);
    rate_stream(3,  16, 100);
    rate_stream(7,   8,  43);
    rate_stream(64,  2,   5);

    // The misses are reported after the figure, because the simulator
    // may stop at the first failure.
    $display("FIGURE dispatch_cycles_per_block %0.3f", rate_worst);
    if (rate_misses.size() > 0) begin
      misses = rate_misses[0];
      for (int i = 1; i < rate_misses.size(); i++)
        misses = {misses, ", ", rate_misses[i]};
      fail($sformatf("dispatch above two cycles a block: %s", misses));
    end
    finish_test();
  endtask

  // One-block tokens, each alone in the design, with routing waiting
  // and desc_ready high.
  task automatic test_latency();
    watchdog_edges = 8000;
    startup();

    for (int t = 0; t < 24; t++) begin
      plan_token(make_token(1, random_range(1, 8), DATA_RANDOM));
      wait_quiet();
      cycles(4);
    end
    if (latency_count != 24)
      fail($sformatf("latency measured on %0d of 24 tokens", latency_count));
    $display("FIGURE store_latency_cycles %0d", latency_max);
    if (latency_max > 14)
      fail($sformatf("store latency of %0d cycles, above 14", latency_max));

    finish_test();
  endtask

  // comb_out is held until three blocks are owed, so the slice output
  // buffers and the output stage are full, and is then released.
  task automatic fill_combine_output(int rounds);
    for (int r = 0; r < rounds; r++) begin
      comb_out_stall     = 1;
      comb_out_ready_pct = (r % 2 == 0) ? 100 : 40;
      for (int b = 0; b < 4; b++)
        plan_combine(random_range(1, 3), COMBINE_RANDOM);
      cycles(80);
      comb_out_stall = 0;
      wait_quiet();
    end
  endtask

  task automatic test_combine();
    real rate;
    real target;

    watchdog_edges = 20000;
    startup();

    // full rate
    combine_first_edge  = -1;
    combine_beats_taken = 0;
    for (int b = 0; b < 40; b++)
      plan_combine(random_range(4, 16), COMBINE_RANDOM);
    wait_quiet();
    rate   = real'(combine_beats_taken) / real'(combine_last_edge - combine_first_edge + 1);
    target = (tdq_pkg::COMBINE_ADDERS == 8) ? 0.85 : 0.45;
    $display("combine input rate %0.3f beats a cycle", rate);
    if (rate < target)
      fail($sformatf("combine took %0.3f beats a cycle at full rate, below %0.2f", rate, target));

    // one contribution a block
    for (int b = 0; b < 40; b++)
      plan_combine(1, random_range(0, 1));
    wait_quiet();

    // back-pressure on comb_out
    comb_out_ready_pct = 35;
    fork
      stall_windows(6, 0, 0, 1);
    join_none
    for (int b = 0; b < 60; b++)
      plan_combine(random_range(1, 6), random_range(0, 2));
    wait_quiet();

    // input gaps and special values
    comb_out_ready_pct = 80;
    comb_gap_pct       = 30;
    for (int b = 0; b < 40; b++)
      plan_combine(random_range(1, 4), random_range(1, 2));

    // products far apart, then cancelled, and sums that overflow
    for (int b = 0; b < 36; b++)
      plan_combine(3, COMBINE_GAP);
    wait_quiet();

    // rounding ties, a sticky bit of a wide sum, a flushed difference
    for (int b = 0; b < 24; b++)
      plan_combine(0, COMBINE_TIE);
    wait_quiet();

    // every output buffer full
    comb_gap_pct = 0;
    fill_combine_output(6);

    finish_test();
  endtask

  task automatic test_quant();
    token_spec_t spec;

    watchdog_edges = 20000;
    startup();
    ni_port_policy = PORT_RANDOM;
    ni_split_pct   = 40;

    for (int t = 0; t < 48; t++) begin
      spec            = make_token(random_range(1, 6), random_range(1, 3), DATA_CORNER);
      spec.noise_last = chance(40);
      plan_token(spec);
    end

    // the descriptor example of the interface: ranks 2, 5, 25 and 31
    spec = make_token(2, 4, DATA_CORNER);
    spec.experts = {8'd255, 8'd201, 8'd200, 8'd41, 8'd40, 8'd17, 8'd18, 8'd17};
    plan_token(spec);

    // 64 blocks end a token without disp_last
    spec           = make_token(64, 2, DATA_CORNER);
    spec.mark_last = 0;
    plan_token(spec);
    plan_token(make_token(64, 1, DATA_WIDE));
    plan_tokens(12, 4, 1, DATA_WIDE);
    plan_tokens(10, 4, 2, DATA_GAP);

    finish_test();
  endtask

  task automatic test_stalls();
    token_spec_t spec;

    watchdog_edges = 50000;
    startup();
    disp_gap_pct       = 30;
    route_late_max     = 40;
    desc_ready_pct     = 50;
    ni_delay_max       = 20;
    ni_split_pct       = 30;
    ni_port_policy     = PORT_RANDOM;
    egr_ready_pct[0]   = 60;
    egr_ready_pct[1]   = 35;
    comb_gap_pct       = 30;
    comb_out_ready_pct = 50;
    fork
      stall_windows(10, 1, 1, 1);
    join_none

    for (int t = 0; t < 50; t++) begin
      spec       = make_token(chance(8) ? 64 : random_range(1, 12), chance(20) ? 8 : random_range(1, 4), DATA_RANDOM);
      spec.first = chance(10);
      plan_token(spec);
    end
    for (int b = 0; b < 50; b++)
      plan_combine(random_range(1, 6), random_range(0, 2));

    finish_test();
  endtask

  task automatic wait_release_held(int port_done, longint limit, string what);
    longint start;
    start = cycle;
    while (!(pending_releases.size() == 1 && ni_outstanding[port_done].size() == 0)) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: release never waited on the stalled port", what));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic test_store_full();
    token_spec_t spec;

    watchdog_edges = 30000;
    startup();
    ni_token_limit = -1;
    for (int t = 0; t < 11; t++) begin
      spec             = make_token(64, 2, DATA_LIGHT);
      spec.mark_last   = t % 2 == 0;
      spec.port_policy = (t == 1) ? PORT_REVERSED : PORT_ALTERNATE;
      plan_token(spec);
    end

    // every slot in use
    wait_slots(512, 3000, "store did not fill");
    cycles(100);
    if (count_slots != 512)
      fail("dispatch took a block with every slot in use");
    u_ahb.read_check(REG_STATUS, 32'h0200_0005);

    // release on port 1 while port 0 still reads the token
    egr_stall[0]   = 1;
    ni_token_limit = 0;
    wait_release_held(1, 2000, "token 0");
    cycles(200);
    if (count_slots != 512)
      fail("slots of token 0 reused while port 0 still reads them");
    u_ahb.read_check(REG_STATUS, 32'h0200_0005);
    egr_stall[0] = 0;
    wait_slots(576, 2000, "dispatch did not resume after token 0 was released");

    // release on port 0 while port 1 still reads the token
    egr_stall[1]   = 1;
    ni_token_limit = 1;
    wait_release_held(0, 2000, "token 1");
    cycles(200);
    if (count_slots != 576)
      fail("slots of token 1 reused while port 1 still reads them");
    egr_stall[1] = 0;
    wait_slots(640, 2000, "dispatch did not resume after token 1 was released");

    // release taken in the same cycle as the other request
    ni_same_cycle  = 1;
    egr_stall[0]   = 1;
    ni_token_limit = 2;
    wait_release_held(1, 2000, "token 2");
    if (same_cycle_releases != 1)
      fail("the release of token 2 was not taken together with its other request");
    cycles(100);
    if (count_slots != 640)
      fail("slots of token 2 reused while port 0 still reads them");
    egr_stall[0] = 0;
    wait_slots(704, 2000, "dispatch did not resume after token 2 was released");
    ni_same_cycle = 0;

    // ring wrap under random traffic
    ni_token_limit = 32'h7FFF_FFFF;
    ni_port_policy = PORT_RANDOM;
    ni_split_pct   = 30;
    plan_tokens(24, 64, 4, DATA_LIGHT);

    finish_test();
  endtask

  bit status_monitor = 0;

  task automatic pending_monitor();
    logic [31:0] status;
    while (status_monitor) begin
      u_ahb.read(REG_STATUS, status);
      if (int'(status[8:4]) > tdq_pkg::PENDING_TOKENS)
        fail($sformatf("STATUS shows %0d pending tokens", status[8:4]));
      repeat (random_range(5, 20))
        @(posedge hclk);
    end
  endtask

  // The eight reads of each stored one-block token wait until a write
  // stream of long tokens runs at full rate. Both ports then read the
  // same two banks while the writes take them in turn, so reads lose
  // their banks often and the command queues fill.
  task automatic egress_backlog(int tokens_held);
    int slots;

    desc_ready_pct = 100;
    ni_token_limit = -1;
    for (int t = 0; t < tokens_held; t++)
      plan_token(make_token(1, 8, DATA_LIGHT));
    wait_tokens(count_tokens + tokens_held, 2000, "held one-block tokens not taken");

    slots = count_slots;
    for (int t = 0; t < 6; t++)
      plan_token(make_token(56, 2, DATA_RANDOM));
    wait_slots(slots + 8, 200, "write stream did not start");
    ni_token_limit = 32'h7FFF_FFFF;
    wait_quiet();
  endtask

  // ----------------------------------------------------------------
  // Read conflicts between the ports
  // ----------------------------------------------------------------

  longint turn_accept [2] = '{-1, -1};
  longint turn_first  [2] = '{-1, -1};

  always @(posedge clk) begin
    logic taken [2];
    logic shown [2];
    taken = '{egr0_req_valid === 1'b1 && egr0_req_ready === 1'b1, egr1_req_valid === 1'b1 && egr1_req_ready === 1'b1};
    shown = '{egr0_valid === 1'b1, egr1_valid === 1'b1};
    for (int p = 0; p < 2; p++) begin
      if (taken[p]) begin
        turn_accept[p] = cycle;
        turn_first[p]  = -1;
      end else if (shown[p] && turn_first[p] < 0) begin
        turn_first[p] = cycle;
      end
    end
  end

  // Both ports take a one-block read of an even slot at the same edge,
  // port 0 of token first + 2k % 4 and port 1 of the other one, so their
  // beat-0 reads meet on bank 0 with their scales in different slices.
  // The port that loses shows its first beat one edge after the other.
  // Port 0 wins the first conflict after reset and the winner alternates
  // from then on. The winner's egr_valid rises at the ninth edge after
  // the request, so the bench first sees it at the tenth.
  task automatic read_turns(int pairs);
    int       first;
    request_t request;
    longint   latency [2];
    int       loser;
    longint   start;

    first          = token_count;
    ni_token_limit = first - 1;
    for (int t = 0; t < 3; t++)
      plan_token(make_token(1, 1, DATA_RANDOM));
    start = cycle;
    while (!tokens.exists(first + 2) || tokens[first + 2].descriptors_seen == 0) begin
      if (cycle - start > 400) begin
        fail("read turns: tokens not stored");
        return;
      end
      @(negedge clk);
    end
    if (tokens[first].base % 2 != 0)
      fail($sformatf("read turns: token %0d starts at odd slot %0d", first, tokens[first].base));
    cycles(20);

    for (int k = 0; k < pairs; k++) begin
      for (int p = 0; p < 2; p++) begin
        request.id          = request_serial++;
        request.token       = first + 2 * ((p + k) % 2);
        request.port        = p;
        request.base        = tokens[request.token].base;
        request.count       = 6'd0;
        request.is_release  = 0;
        request.ready_edge  = cycle + 2;
        request.accept_edge = -1;
        ni_issue[p].push_back(request);
        tokens[request.token].requests_planned++;
      end

      start = cycle;
      while (ni_issue[0].size() + ni_issue[1].size() + ni_outstanding[0].size() + ni_outstanding[1].size() != 0) begin
        if (cycle - start > 200) begin
          fail($sformatf("read turns: pair %0d not returned", k));
          return;
        end
        @(negedge clk);
      end
      cycles(20);

      for (int p = 0; p < 2; p++)
        latency[p] = turn_first[p] - turn_accept[p];
      loser = (latency[1] > latency[0]) ? 1 : 0;
      if (turn_accept[0] != turn_accept[1])
        fail($sformatf("read turns: pair %0d taken at edges %0d and %0d", k, turn_accept[0], turn_accept[1]));
      else if (latency[loser] != latency[1 - loser] + 1)
        fail($sformatf("read turns: pair %0d first beats after %0d and %0d edges", k, latency[0], latency[1]));
      else if (loser != 1 - k % 2)
        fail($sformatf("read turns: port %0d lost conflict %0d on one bank", loser, k));
      else if (latency[1 - loser] != 10)
        fail($sformatf("read turns: first beat of the winner seen %0d edges after its request", latency[1 - loser]));
    end
    $display("read turns: %0d conflicts on one bank, first beats of the last after %0d and %0d edges",
             pairs, latency[0], latency[1]);

    ni_token_limit = 32'h7FFF_FFFF;
    wait_quiet();
  endtask

  task automatic test_eight_rank();
    watchdog_edges = 20000;
    startup();
    read_turns(4);
    desc_ready_pct = 40;
    status_monitor = 1;
    fork
      stall_windows(6, 1, 0, 0);
      pending_monitor();
    join_none

    for (int t = 0; t < 100; t++)
      plan_token(make_token(1, 8, DATA_LIGHT));
    wait_quiet();
    status_monitor = 0;

    // both ports on the same banks under the write stream
    egress_backlog(40);

    finish_test();
  endtask

  task automatic check_first_transfers();
    if (!first_edge_log.exists(0) || first_edge_log[0] != ready_rise_edge[0])
      fail("first dispatch beat after reset not taken when disp_ready rose");
    if (combine_first_edge != ready_rise_edge[4])
      fail("first combine beat after reset not taken when comb_in_ready rose");
  endtask

  // Traffic planned while the core is in reset keeps valid high on
  // dispatch and combine when their readies rise.
  task automatic reset_in_traffic(bit with_fabric);
    @(negedge clk);
    if (with_fabric)
      fork
        u_ahb.reset(2);
      join_none
    assert_core_reset();
    clear_after_reset();
    plan_token(make_token(3, 2, DATA_RANDOM));
    plan_combine(2, COMBINE_RANDOM);
    release_core_reset(8);
    wait_window();
    check_first_transfers();
  endtask

  task automatic start_traffic();
    int slots;
    slots = count_slots;
    plan_tokens(12, 16, 3, DATA_RANDOM);
    for (int b = 0; b < 20; b++)
      plan_combine(random_range(1, 4), COMBINE_RANDOM);
    wait_slots(slots + 20, 2000, "traffic did not start");
  endtask

  // A token waits at the dispatch port through a core reset that lands
  // while CTRL.dispatch_hold is set. The core must take CTRL again
  // before its first beat, so the token stays out until the hold is
  // cleared.
  task automatic reset_under_hold(string what);
    @(negedge clk);
    expect_dispatch_ready = 0;
    assert_core_reset();
    clear_after_reset();
    plan_token(make_token(1, 1, DATA_LIGHT));
    release_core_reset(8);
    wait_window();
    expect_dispatch_ready = 1;
    cycles(40);
    if (count_tokens != 0)
      fail($sformatf("%s: token taken before the core took CTRL again", what));
    u_ahb.write(REG_CTRL, 32'h0);
    wait_tokens(1, 100, $sformatf("%s: token not taken after dispatch_hold was cleared", what));
    wait_quiet();
  endtask

  task automatic test_resets();
    int tokens_before;

    watchdog_edges        = 40000;
    u_ahb.ctrl_wait_limit = 200;
    startup();
    background_ahb = 1;
    fork
      ahb_background(1);
    join_none

    // rst_n alone in mid-traffic
    start_traffic();
    reset_in_traffic(0);
    wait_quiet();
    check_counters();

    // hresetn alone in mid-traffic, with a write in the first cycle after it
    start_traffic();
    u_ahb.reset(2);
    void'(u_ahb.post_write(REG_CTRL, 32'h1));
    u_ahb.read_check(REG_CTRL, 32'h1);
    plan_tokens(4, 4, 2, DATA_RANDOM);
    cycles(30);
    tokens_before = count_tokens;
    cycles(60);
    if (count_tokens != tokens_before)
      fail("token taken with dispatch_hold written in the first cycle after hresetn");
    u_ahb.write(REG_CTRL, 32'h0);
    wait_quiet();
    check_counters();
    u_ahb.reset(2);
    u_ahb.read_check(REG_ID, ID_VALUE);
    u_ahb.read_check(REG_CTRL, 32'h0);

    // rst_n alone keeps CTRL, which the core takes again
    u_ahb.write(REG_CTRL, 32'h1);
    cycles(30);
    reset_under_hold("rst_n with dispatch_hold set");
    check_counters();

    // A CTRL write while the core is in reset completes at once, and the
    // core takes the value after its reset. The reset is longer here so
    // that the hclk side has seen it before the write.
    @(negedge clk);
    expect_dispatch_ready = 0;
    assert_core_reset();
    clear_after_reset();
    cycles(10);
    void'(u_ahb.post_write(REG_CTRL, 32'h1));
    release_core_reset(24);
    wait_window();
    expect_dispatch_ready = 1;
    u_ahb.wait_idle();
    u_ahb.read_check(REG_CTRL, 32'h1);
    cycles(10);
    verify_hold(1, "CTRL written during rst_n");
    wait_quiet();

    // both resets at their minimum lengths, in mid-traffic
    start_traffic();
    reset_in_traffic(1);
    u_ahb.read_check(REG_CTRL, 32'h0);
    wait_quiet();
    check_counters();
    background_ahb = 0;
    u_ahb.wait_idle();

    // rst_n in each cycle of the CTRL handshake
    for (int k = 0; k < 16; k++) begin
      u_ahb.write(REG_CTRL, 32'h1);
      cycles(k);
      reset_under_hold($sformatf("rst_n %0d cycles after a CTRL write", k));
      check_counters();
    end

    // hresetn in each cycle of the CTRL handshake
    for (int k = 0; k < 8; k++) begin
      u_ahb.write(REG_CTRL, 32'h1);
      repeat (k)
        @(negedge hclk);
      u_ahb.reset(2);
      u_ahb.read_check(REG_CTRL, 32'h0);
      cycles(40);
      verify_hold(0, $sformatf("hresetn %0d cycles after a CTRL write", k));
      u_ahb.write(REG_CTRL, 32'h1);
      cycles(30);
      verify_hold(1, $sformatf("CTRL write after hresetn %0d", k));
      wait_quiet();
    end

    finish_test();
  endtask

  task automatic test_ahb();
    int blocks;
    int tokens_before;

    watchdog_edges = 20000;
    startup();

    // identification and control
    u_ahb.read_check(REG_ID, ID_VALUE);
    u_ahb.read_check(REG_CTRL, 32'h0);
    u_ahb.write(REG_CTRL, 32'h1);
    u_ahb.read_check(REG_CTRL, 32'h1);
    u_ahb.write(REG_CTRL, 32'hFFFF_FFFE);
    u_ahb.read_check(REG_CTRL, 32'h0);
    u_ahb.write(REG_CTRL, 32'hFFFF_FFFF);
    u_ahb.read_check(REG_CTRL, 32'h1);
    void'(u_ahb.post_write(REG_CTRL, 32'h0));
    void'(u_ahb.post_read(REG_CTRL, 32'h0));
    u_ahb.wait_idle();

    // dispatch_hold between tokens
    u_ahb.write(REG_CTRL, 32'h1);
    cycles(30);
    verify_hold(1, "hold between tokens");
    wait_quiet();

    // dispatch_hold in the middle of a token
    blocks = count_slots;
    plan_token(make_token(16, 1, DATA_RANDOM));
    wait_tokens(count_tokens + 1, 200, "token not taken");
    u_ahb.write(REG_CTRL, 32'h1);
    wait_slots(blocks + 16, 300, "rest of a token held by dispatch_hold");
    cycles(30);
    verify_hold(1, "hold after a token");
    wait_quiet();

    // STATUS when idle and with slots stored
    cycles(40);
    u_ahb.read_check(REG_STATUS, STATUS_IDLE);
    ni_token_limit = count_tokens - 1;
    blocks         = count_slots;
    for (int t = 0; t < 3; t++)
      plan_token(make_token(40, 1, DATA_LIGHT));
    wait_slots(blocks + 120, 1000, "store did not take 120 blocks");
    cycles(60);
    u_ahb.read_check(REG_STATUS, 32'h0078_0004);
    for (int t = 0; t < 7; t++)
      plan_token(make_token((t == 6) ? 24 : 40, 1, DATA_LIGHT));
    wait_slots(blocks + 384, 2000, "store did not take 384 blocks");
    cycles(60);
    u_ahb.read_check(REG_STATUS, 32'h0180_0004);
    plan_token(make_token(1, 1, DATA_LIGHT));
    wait_slots(blocks + 385, 200, "store did not take 385 blocks");
    cycles(60);
    u_ahb.read_check(REG_STATUS, 32'h0181_0005);

    // sixteen tokens waiting for descriptors hold the next
    desc_stall    = 1;
    tokens_before = count_tokens;
    for (int t = 0; t <= tdq_pkg::PENDING_TOKENS; t++)
      plan_token(make_token(1, 1, DATA_LIGHT));
    wait_tokens(tokens_before + tdq_pkg::PENDING_TOKENS, 300, "pending tokens not taken");
    cycles(60);
    if (count_tokens != tokens_before + tdq_pkg::PENDING_TOKENS)
      fail("token taken with the pending-token queue full");
    u_ahb.read_check(REG_STATUS, 32'h0191_0105);
    desc_stall     = 0;
    ni_token_limit = 32'h7FFF_FFFF;
    wait_quiet();

    // dispatch busy in the middle of a token
    disp_stop_block = 1;
    plan_token(make_token(4, 1, DATA_LIGHT));
    wait_tokens(count_tokens + 1, 200, "token not taken");
    cycles(60);
    u_ahb.read_check(REG_STATUS, 32'h0, 32'h0000_0004);
    disp_stop_block = -1;
    wait_quiet();

    // counters
    for (int b = 0; b < 3; b++)
      plan_combine(2, COMBINE_RANDOM);
    wait_quiet();
    check_counters();

    // read-only registers ignore writes
    u_ahb.write(REG_ID,          32'hFFFF_FFFF);
    u_ahb.write(REG_STATUS,      32'hFFFF_FFFF);
    u_ahb.write(REG_TOKENS,      32'h0000_0001);
    u_ahb.write(REG_BLOCKS,      32'h0000_0001);
    u_ahb.write(REG_DESCRIPTORS, 32'h0000_0001);
    u_ahb.write(REG_RELEASES,    32'h0000_0001);
    u_ahb.write(REG_COMBINED,    32'h1234_5679);
    u_ahb.read_check(REG_ID, ID_VALUE);
    u_ahb.read_check(REG_CTRL, 32'h0);
    u_ahb.read_check(REG_STATUS, STATUS_IDLE);
    check_counters();

    // error responses
    foreach (UNMAPPED[i]) begin
      u_ahb.read_check(UNMAPPED[i], 32'h0, '1, 1);
      u_ahb.write(UNMAPPED[i], 32'h1, 1);
    end
    u_ahb.write(REG_CTRL, 32'h1, 1, 0, 3'd0);
    u_ahb.write(REG_CTRL, 32'h1, 1, 0, 3'd1);
    u_ahb.read_check(REG_ID, 32'h0, '1, 1, 3'd0);
    u_ahb.read_check(REG_ID, 32'h0, '1, 1, 3'd3);
    u_ahb.read_check(REG_CTRL, 32'h0);
    void'(u_ahb.post_read(12'h020, 32'h0, '1, 1));
    void'(u_ahb.post_read(REG_ID, ID_VALUE));
    void'(u_ahb.post_write(12'h030, 32'h1, 1));
    void'(u_ahb.post_read(REG_CTRL, 32'h0));
    u_ahb.wait_idle();

    // a write while the previous write still crosses to clk
    void'(u_ahb.post_write(REG_CTRL, 32'h1));
    void'(u_ahb.post_write(REG_CTRL, 32'h0, 0, 1));
    void'(u_ahb.post_read(REG_CTRL, 32'h0));
    u_ahb.wait_idle();
    cycles(30);
    verify_hold(0, "second of two back-to-back CTRL writes");
    void'(u_ahb.post_write(REG_CTRL, 32'h0));
    void'(u_ahb.post_write(REG_CTRL, 32'h1, 0, 1));
    u_ahb.wait_idle();
    cycles(30);
    verify_hold(1, "second of two back-to-back CTRL writes");
    wait_quiet();

    // idle and busy transfers while selected
    void'(u_ahb.post(0, REG_ID, 32'h0, 0, 0, '1, 0, 3'd2, 2'b00, 1, 0));
    void'(u_ahb.post(0, REG_ID, 32'h0, 0, 0, '1, 0, 3'd2, 2'b01, 1, 0));
    void'(u_ahb.post_read(REG_ID, ID_VALUE));
    u_ahb.wait_idle();

    // transfers to this slave behind another slave's wait states
    void'(u_ahb.post(0, 12'h000, 32'h0, 0, 0, '1, 0, 3'd2, 2'b10, 0, 3));
    void'(u_ahb.post_read(12'h040, 32'h0, '1, 1));
    void'(u_ahb.post(1, 12'h004, 32'h0, 0, 0, '1, 0, 3'd2, 2'b10, 0, 2));
    void'(u_ahb.post_write(REG_CTRL, 32'h1));
    void'(u_ahb.post(0, 12'h000, 32'h0, 0, 0, '1, 0, 3'd2, 2'b10, 0, 4));
    void'(u_ahb.post_read(REG_CTRL, 32'h1));
    u_ahb.wait_idle();
    u_ahb.write(REG_CTRL, 32'h0);

    finish_test();
  endtask

  // The older 64 of 128 one-block tokens are parked in the network
  // interface until the younger 64 are released. The tail then passes
  // each older tag while the flag of the tag 64 later is already set.
  task automatic release_younger_first(string what);
    int     first;
    int     releases;
    longint start;

    first         = token_count;
    releases      = count_releases;
    ni_park_first = first;
    ni_park_last  = first + 63;
    for (int t = 0; t < 128; t++)
      plan_token(make_token(1, 1, DATA_LIGHT));

    start = cycle;
    while (count_releases < releases + 64 && cycle - start < 4000)
      @(negedge clk);
    if (count_releases != releases + 64 || count_tokens != first + 128)
      fail($sformatf("%s: %0d tokens taken and %0d released with the older 64 parked",
                     what, count_tokens - first, count_releases - releases));

    // the tail passes at most one token every second cycle
    ni_park_last = first - 1;
    wait_quiet();
    cycles(2 * 128 + 40);
    u_ahb.read_check(REG_STATUS, STATUS_IDLE);
  endtask

  task automatic test_wrap();
    token_spec_t spec;
    int          rank;
    int          needed;

    watchdog_edges = 400000;
    startup();
    ni_port_policy = PORT_RANDOM;

    // 128 tokens stored, then the tag wraps
    ni_token_limit = -1;
    for (int t = 0; t < 140; t++)
      plan_token(make_token(1, 1, DATA_LIGHT));
    wait_tokens(tdq_pkg::MAX_STORED_TOKENS, 4000, "store did not take 128 tokens");
    cycles(150);
    if (count_tokens != tdq_pkg::MAX_STORED_TOKENS)
      fail("token taken with 128 tokens stored");
    u_ahb.read_check(REG_STATUS, 32'h0080_0004);
    ni_token_limit = 32'h7FFF_FFFF;
    wait_quiet();

    // ring wrap with long tokens
    for (int t = 0; t < 10; t++)
      plan_token(make_token(60, 2, DATA_LIGHT));
    wait_quiet();

    // tags released out of order, both halves of the tag range
    release_younger_first("first tag half");
    plan_tokens(64, 1, 1, DATA_LIGHT);
    wait_quiet();
    release_younger_first("second tag half");

    // one rank counter past 65535
    rank   = 21;
    needed = 65536 - int'(rank_counter[rank]) + 8;
    spec   = make_token(1, 1, DATA_LIGHT);
    for (int j = 0; j < 8; j++)
      spec.experts[8*j +: 8] = {5'(rank), 3'(j)};
    for (int t = 0; t < needed; t++) begin
      while (dispatch_plan.size() >= 8)
        @(negedge clk);
      spec.id = 16'(t);
      plan_token(spec);
    end

    // batch start clears the counters
    spec.first = 1'b1;
    plan_token(spec);
    spec.first = 1'b0;
    plan_token(spec);

    finish_test();
  endtask

  initial begin
    string test;
    int    seed;

    clear_core_state();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s, clk %0.3f ns, hclk %0.3f ns", test, period_ns, 2.5 * period_ns);

    // The design's own assertions are armed once the first reset has
    // acted, because its registers may power up in any state.
    $assertoff;
    fork
      begin
        wait (window_open == 0);
        $asserton;
      end
    join_none

    case (test)
      "workload":   test_workload();
      "latency":    test_latency();
      "combine":    test_combine();
      "quant":      test_quant();
      "stalls":     test_stalls();
      "store_full": test_store_full();
      "eight_rank": test_eight_rank();
      "resets":     test_resets();
      "ahb":        test_ahb();
      "wrap":       test_wrap();
      default: begin
        fail($sformatf("unknown test %s", test));
        $finish;
      end
    endcase
  end

endmodule
