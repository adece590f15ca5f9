// ------------------------------------------------------------------
// sumbing_tdq_smoke_tb.sv
// Short run through every port of the top
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sumbing_tdq_smoke_tb;

  localparam int TOKENS = 4;
  localparam int RANKS  = 32;

  // ----------------------------------------------------------------
  // Clocks and pins
  // ----------------------------------------------------------------

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = !clk;
  always #1.25 hclk = !hclk;

  logic [4:0]    scan_out;
  logic          ahb_hsel     = 1'b0;
  logic [11:0]   ahb_haddr    = '0;
  logic [1:0]    ahb_htrans   = '0;
  logic          ahb_hwrite   = 1'b0;
  logic [2:0]    ahb_hsize    = 3'b010;
  logic [31:0]   ahb_hwdata   = '0;
  logic          ahb_hready   = 1'b1;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic          disp_valid   = 1'b0;
  logic          disp_ready;
  logic [1023:0] disp_data    = '0;
  logic          disp_last    = 1'b0;

  logic          route_valid  = 1'b0;
  logic          route_ready;
  logic [63:0]   route_expert = '0;
  logic [127:0]  route_weight = '0;
  logic [15:0]   route_token  = '0;
  logic          route_first  = 1'b0;

  logic          desc_valid;
  logic          desc_ready   = 1'b1;
  logic [15:0]   desc_token;
  logic [4:0]    desc_rank;
  logic [15:0]   desc_slot;
  logic [8:0]    desc_base;
  logic [5:0]    desc_count;
  logic [6:0]    desc_tag;
  logic [7:0]    desc_experts;
  logic [127:0]  desc_weight;
  logic          desc_last;

  logic          egr_req_valid   [2] = '{1'b0, 1'b0};
  logic          egr_req_ready   [2];
  logic [8:0]    egr_req_slot    [2] = '{9'd0, 9'd0};
  logic [5:0]    egr_req_count   [2] = '{6'd0, 6'd0};
  logic          egr_req_release [2] = '{1'b0, 1'b0};
  logic          egr_valid       [2];
  logic          egr_ready       [2] = '{1'b1, 1'b1};
  logic [511:0]  egr_data        [2];
  logic [7:0]    egr_scale       [2];
  logic [12:0]   egr_tag         [2];
  logic          egr_last        [2];

  logic          comb_in_valid  = 1'b0;
  logic          comb_in_ready;
  logic [511:0]  comb_in_data   = '0;
  logic [7:0]    comb_in_scale  = '0;
  logic [15:0]   comb_in_weight = '0;
  logic          comb_in_last   = 1'b0;
  logic          comb_out_valid;
  logic          comb_out_ready = 1'b1;
  logic [1023:0] comb_out_data;
  logic          comb_out_last;

  sumbing_tdq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .scan_in          (5'd0),
    .scan_out         (scan_out),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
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
    .egr0_req_valid   (egr_req_valid[0]),
    .egr0_req_ready   (egr_req_ready[0]),
    .egr0_req_slot    (egr_req_slot[0]),
    .egr0_req_count   (egr_req_count[0]),
    .egr0_req_release (egr_req_release[0]),
    .egr1_req_valid   (egr_req_valid[1]),
    .egr1_req_ready   (egr_req_ready[1]),
    .egr1_req_slot    (egr_req_slot[1]),
    .egr1_req_count   (egr_req_count[1]),
    .egr1_req_release (egr_req_release[1]),
    .egr0_valid       (egr_valid[0]),
    .egr0_ready       (egr_ready[0]),
    .egr0_data        (egr_data[0]),
    .egr0_scale       (egr_scale[0]),
    .egr0_tag         (egr_tag[0]),
    .egr0_last        (egr_last[0]),
    .egr1_valid       (egr_valid[1]),
    .egr1_ready       (egr_ready[1]),
    .egr1_data        (egr_data[1]),
    .egr1_scale       (egr_scale[1]),
    .egr1_tag         (egr_tag[1]),
    .egr1_last        (egr_last[1]),
    .comb_in_valid    (comb_in_valid),
    .comb_in_ready    (comb_in_ready),
    .comb_in_data     (comb_in_data),
    .comb_in_scale    (comb_in_scale),
    .comb_in_weight   (comb_in_weight),
    .comb_in_last     (comb_in_last),
    .comb_out_valid   (comb_out_valid),
    .comb_out_ready   (comb_out_ready),
    .comb_out_data    (comb_out_data),
    .comb_out_last    (comb_out_last)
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
      $display("BENCH FAIL at edge %0d: %s", cycle, text);
    end
  endfunction

  // ----------------------------------------------------------------
  // Stimulus tables
  // ----------------------------------------------------------------

  // Each element is +-(1 + m/8) * 2^e with e within seven binades of
  // the block maximum, so its E4M3 code is exact: exponent field
  // e - max + 15 and mantissa m. Mantissa 7 is avoided at the maximum,
  // where it would saturate.
  int blocks_of [TOKENS] = '{1, 2, 1, 1};
  bit first_of  [TOKENS] = '{1'b1, 1'b0, 1'b0, 1'b1};
  logic [7:0] experts_of [TOKENS][8] = '{
    '{8'd8,  8'd9,  8'd10, 8'd11, 8'd12, 8'd13, 8'd14, 8'd15},
    '{8'd0,  8'd17, 8'd0,  8'd17, 8'd40, 8'd41, 8'd42, 8'd43},
    '{8'd8,  8'd16, 8'd8,  8'd16, 8'd8,  8'd16, 8'd8,  8'd16},
    '{8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255, 8'd255}
  };

  function automatic int block_max(int token, int block);
    return 120 + (token * 3 + block) % 10;
  endfunction

  function automatic logic [15:0] element_bf16(int token, int block, int index);
    int         maximum;
    int         exponent;
    logic [2:0] mantissa;
    maximum  = block_max(token, block);
    exponent = maximum - (index % 8);
    mantissa = 3'((index * 5 + token + block) % 7);
    return {1'((index + block) % 2), 8'(exponent), mantissa, 4'd0};
  endfunction

  function automatic logic [7:0] element_e4m3(int token, int block, int index);
    logic [2:0] mantissa;
    mantissa = 3'((index * 5 + token + block) % 7);
    return {1'((index + block) % 2), 4'(15 - (index % 8)), mantissa};
  endfunction

  function automatic logic [15:0] weight_of(int token, int choice);
    return 16'h3F80 + 16'(token * 16 + choice);
  endfunction

  // ----------------------------------------------------------------
  // Expected descriptors
  // ----------------------------------------------------------------

  typedef struct {
    logic [4:0]   rank;
    logic [15:0]  slot;
    logic [7:0]   experts;
    logic [127:0] weight;
    logic         last;
  } descriptor_t;

  descriptor_t expected_desc [$];
  int          rank_counter [RANKS];

  function automatic void expect_descriptors(int token);
    logic [7:0]   rank_experts [RANKS];
    logic [127:0] rank_weights [RANKS];
    int           ranks [$];
    if (first_of[token])
      rank_counter = '{default: 0};
    for (int r = 0; r < RANKS; r++) begin
      rank_experts[r] = '0;
      rank_weights[r] = '0;
    end
    for (int j = 0; j < 8; j++) begin
      int rank;
      int local_expert;
      rank         = experts_of[token][j] >> 3;
      local_expert = experts_of[token][j] & 7;
      rank_experts[rank][local_expert] = 1'b1;
      rank_weights[rank][16*local_expert +: 16] = weight_of(token, j);
    end
    for (int r = 0; r < RANKS; r++) begin
      if (rank_experts[r] != 0)
        ranks.push_back(r);
    end
    foreach (ranks[i]) begin
      descriptor_t d;
      d.rank    = 5'(ranks[i]);
      d.slot    = 16'(rank_counter[ranks[i]]);
      d.experts = rank_experts[ranks[i]];
      d.weight  = rank_weights[ranks[i]];
      d.last    = (i == ranks.size() - 1);
      rank_counter[ranks[i]]++;
      expected_desc.push_back(d);
    end
  endfunction

  // ----------------------------------------------------------------
  // Store contents as dispatched
  // ----------------------------------------------------------------

  logic [511:0] stored_data  [512][2];
  logic [7:0]   stored_scale [512];
  logic [12:0]  stored_tag   [512];
  int           token_base   [TOKENS];

  // ----------------------------------------------------------------
  // Dispatch driver
  // ----------------------------------------------------------------

  longint last_beat_edge [TOKENS];
  int     slot_next = 0;

  task automatic send_beat(logic [1023:0] data, logic last, output longint transfer_edge);
    disp_valid = 1'b1;
    disp_data  = data;
    disp_last  = last;
    do @(negedge clk); while (!disp_ready);
    transfer_edge = cycle + 1;
    @(posedge clk);
    #0.1;
    disp_valid = 1'b0;
    disp_last  = 1'b0;
  endtask

  task automatic send_token(int token);
    longint transfer_edge;
    token_base[token] = slot_next;
    for (int b = 0; b < blocks_of[token]; b++) begin
      for (int w = 0; w < 2; w++) begin
        logic [1023:0] data;
        logic [511:0]  quantized;
        for (int k = 0; k < 64; k++) begin
          data[16*k +: 16]    = element_bf16(token, b, 64 * w + k);
          quantized[8*k +: 8] = element_e4m3(token, b, 64 * w + k);
        end
        stored_data[slot_next][w] = quantized;
        send_beat(data, (b == blocks_of[token] - 1) && w == 1, transfer_edge);
      end
      stored_scale[slot_next] = 8'(block_max(token, b) - 8);
      stored_tag[slot_next]   = {7'(token), 6'(b)};
      slot_next = (slot_next + 1) % 512;
    end
    last_beat_edge[token] = transfer_edge;
  endtask

  // ----------------------------------------------------------------
  // Routing driver
  // ----------------------------------------------------------------

  task automatic send_route(int token);
    for (int j = 0; j < 8; j++) begin
      route_expert[8*j +: 8]   = experts_of[token][j];
      route_weight[16*j +: 16] = weight_of(token, j);
    end
    route_token = 16'(16'h1000 + token);
    route_first = first_of[token];
    route_valid = 1'b1;
    expect_descriptors(token);
    do @(negedge clk); while (!route_ready);
    @(posedge clk);
    #0.1;
    route_valid = 1'b0;
  endtask

  bit route_go [TOKENS];

  initial begin
    for (int t = 0; t < TOKENS; t++) begin
      wait (route_go[t]);
      @(posedge clk);
      #0.1;
      send_route(t);
    end
  end

  // ----------------------------------------------------------------
  // Descriptor monitor and network interface
  // ----------------------------------------------------------------

  typedef struct {
    int  port;
    int  slot;
    int  count;
    bit  release_flag;
  } request_t;

  request_t requests [$];
  longint   first_desc_edge [TOKENS];
  int       desc_seen = 0;
  bit       token_first_desc [TOKENS];

  always @(negedge clk) begin
    if (desc_valid && desc_ready) begin
      int token;
      token = int'(desc_token) - 16'h1000;
      if (expected_desc.size() == 0) begin
        check(1'b0, "descriptor without a routing beat");
      end else begin
        descriptor_t d;
        d = expected_desc.pop_front();
        check(token >= 0 && token < TOKENS, $sformatf("descriptor token %h", desc_token));
        check(desc_rank == d.rank, $sformatf("desc_rank %0d, expected %0d", desc_rank, d.rank));
        check(desc_slot == d.slot, $sformatf("desc_slot %0d, expected %0d", desc_slot, d.slot));
        check(desc_experts == d.experts, $sformatf("desc_experts %h, expected %h", desc_experts, d.experts));
        check(desc_weight == d.weight, "desc_weight mismatch");
        check(desc_last == d.last, "desc_last mismatch");
        check(desc_base == 9'(token_base[token]), $sformatf("desc_base %0d, expected %0d", desc_base, token_base[token]));
        check(desc_count == 6'(blocks_of[token] - 1), "desc_count mismatch");
        check(desc_tag == 7'(token), "desc_tag mismatch");
        if (!token_first_desc[token]) begin
          token_first_desc[token] = 1'b1;
          first_desc_edge[token]  = cycle + 1;
        end
        requests.push_back('{int'(desc_rank) % 2, int'(desc_base), int'(desc_count), desc_last});
      end
      desc_seen++;
    end
  end

  // Requests are issued one at a time in descriptor order, so a
  // release is always the last request of its token.
  typedef struct {
    int  slot;
    int  beat;
    bit  last;
  } beat_t;

  beat_t expected_beat [2][$];

  initial begin
    forever begin
      request_t r;
      wait (requests.size() != 0);
      @(posedge clk);
      #0.1;
      r = requests.pop_front();
      egr_req_valid[r.port]   = 1'b1;
      egr_req_slot[r.port]    = 9'(r.slot);
      egr_req_count[r.port]   = 6'(r.count);
      egr_req_release[r.port] = r.release_flag;
      do @(negedge clk); while (!egr_req_ready[r.port]);
      for (int i = 0; i < 2 * (r.count + 1); i++)
        expected_beat[r.port].push_back('{(r.slot + i / 2) % 512, i % 2, i == 2 * r.count + 1});
      @(posedge clk);
      #0.1;
      egr_req_valid[r.port] = 1'b0;
    end
  end

  int egress_beats = 0;

  for (genvar p = 0; p < 2; p++) begin : g_egress_monitor
    always @(negedge clk) begin
      if (egr_valid[p] && egr_ready[p]) begin
        if (expected_beat[p].size() == 0) begin
          check(1'b0, $sformatf("unexpected beat on port %0d", p));
        end else begin
          beat_t b;
          b = expected_beat[p].pop_front();
          check(egr_data[p] == stored_data[b.slot][b.beat],
                $sformatf("port %0d slot %0d beat %0d data", p, b.slot, b.beat));
          check(egr_scale[p] == stored_scale[b.slot],
                $sformatf("port %0d slot %0d scale %0d, expected %0d", p, b.slot, egr_scale[p], stored_scale[b.slot]));
          check(egr_tag[p] == stored_tag[b.slot],
                $sformatf("port %0d slot %0d tag %h, expected %h", p, b.slot, egr_tag[p], stored_tag[b.slot]));
          check(egr_last[p] == b.last, $sformatf("port %0d slot %0d last", p, b.slot));
        end
        egress_beats++;
      end
    end
  end

  // ----------------------------------------------------------------
  // Combine
  // ----------------------------------------------------------------

  // Two contributions of one block: even elements 1.0 and odd 2.0,
  // weighted 1.0 then 2.0, sum to 3.0 and 6.0.
  int combine_beats = 0;

  task automatic send_combine_beat(logic [15:0] weight, logic last);
    for (int k = 0; k < 64; k++)
      comb_in_data[8*k +: 8] = (k % 2 == 0) ? 8'h38 : 8'h40;
    comb_in_scale  = 8'd127;
    comb_in_weight = weight;
    comb_in_last   = last;
    comb_in_valid  = 1'b1;
    do @(negedge clk); while (!comb_in_ready);
    @(posedge clk);
    #0.1;
    comb_in_valid = 1'b0;
    comb_in_last  = 1'b0;
  endtask

  always @(negedge clk) begin
    if (comb_out_valid && comb_out_ready) begin
      for (int k = 0; k < 64; k++) begin
        logic [15:0] expected;
        expected = (k % 2 == 0) ? 16'h4040 : 16'h40C0;
        check(comb_out_data[16*k +: 16] == expected,
              $sformatf("comb_out element %0d %h, expected %h", k, comb_out_data[16*k +: 16], expected));
      end
      check(comb_out_last == 1'(combine_beats % 2), "comb_out_last");
      combine_beats++;
    end
  end

  // ----------------------------------------------------------------
  // AHB-Lite read
  // ----------------------------------------------------------------

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #0.1;
    end
    data = ahb_hrdata;
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------

  initial begin
    logic [31:0] status;
    logic [31:0] tokens;
    int          latency;
    int          waited;

    repeat (4) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.1;

    // token 0 alone, routing waiting and desc_ready high
    route_go[0] = 1'b1;
    send_token(0);
    wait (token_first_desc[0]);
    @(posedge clk);
    #0.1;
    latency = int'(first_desc_edge[0] - last_beat_edge[0]);
    $display("FIGURE store_latency_cycles %0d", latency);
    check(latency <= 14, $sformatf("store latency %0d edges", latency));

    // the other tokens back to back
    for (int t = 1; t < TOKENS; t++) begin
      route_go[t] = 1'b1;
      send_token(t);
    end

    // one combine block of two contributions
    send_combine_beat(16'h3F80, 1'b0);
    send_combine_beat(16'h3F80, 1'b0);
    send_combine_beat(16'h4000, 1'b0);
    send_combine_beat(16'h4000, 1'b1);

    waited = 0;
    while (!(desc_seen == 7 && requests.size() == 0 && combine_beats == 2
             && expected_beat[0].size() == 0 && expected_beat[1].size() == 0)
           && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 2000, "time-out waiting for descriptors, egress and combine");

    // the releases free every slot
    repeat (60) @(posedge clk);
    ahb_read(12'h008, status);
    ahb_read(12'h00C, tokens);
    check(status[1] == 1'b1, $sformatf("STATUS %h: store not empty", status));
    check(status[25:16] == 10'd0, $sformatf("STATUS %h: slots still stored", status));
    check(status[8:4] == 5'd0, $sformatf("STATUS %h: tokens pending", status));
    check(tokens == TOKENS, $sformatf("TOKENS %0d", tokens));
    check(egress_beats == 20, $sformatf("%0d egress beats", egress_beats));

    $display("smoke: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
