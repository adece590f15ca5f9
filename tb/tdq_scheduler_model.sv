// ------------------------------------------------------------------
// tdq_scheduler_model.sv
// Routing source and descriptor checker
// ------------------------------------------------------------------

module tdq_scheduler_model (
  input  logic         clk,

  input  logic         route_ready,
  output logic         route_valid,
  output logic [63:0]  route_expert,
  output logic [127:0] route_weight,
  output logic [15:0]  route_token,
  output logic         route_first,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [15:0]  desc_token,
  input  logic [4:0]   desc_rank,
  input  logic [15:0]  desc_slot,
  input  logic [8:0]   desc_base,
  input  logic [5:0]   desc_count,
  input  logic [6:0]   desc_tag,
  input  logic [7:0]   desc_experts,
  input  logic [127:0] desc_weight,
  input  logic         desc_last
);

  import tdq_tb_pkg::*;

  bit     accepted    = 0;
  int     local_epoch = 0;
  longint route_due   = -1;
  bit     desc_waiting = 0;
  logic [195:0] desc_held;
  logic [195:0] desc_payload;

  assign desc_payload = {desc_token, desc_rank, desc_slot, desc_base, desc_count, desc_tag,
                         desc_experts, desc_weight, desc_last};

  initial begin
    route_valid  = 1'b0;
    route_expert = '0;
    route_weight = '0;
    route_token  = '0;
    route_first  = 1'b0;
    desc_ready   = 1'b0;
    latency_max  = 0;
    latency_count = 0;
  end

  // ----------------------------------------------------------------
  // Expected descriptors of one routed token
  // ----------------------------------------------------------------

  // A routing beat can be taken before its token has reached the store,
  // so its descriptors are expanded when the first of them is seen.
  token_spec_t routed [$];

  function automatic void route_token_taken();
    routed.push_back(route_plan.pop_front());
    routes_done++;
  endfunction

  function automatic void expand_routed();
    token_spec_t spec;
    token_t      token;
    descriptor_t expected;
    logic [31:0] mask;
    int          total;
    int          made;
    int          index;

    index = routes_expanded;
    spec  = routed.pop_front();
    routes_expanded++;

    if (!tokens.exists(index) || tokens[index].last_edge < 0 || tokens[index].last_edge >= cycle) begin
      fail($sformatf("descriptor of token %0d before its last block was dispatched", index));
      return;
    end
    token = tokens[index];

    if (spec.first)
      for (int r = 0; r < 32; r++)
        rank_counter[r] = 16'h0;

    mask  = rank_mask(spec.experts);
    total = ones(mask);
    made  = 0;
    for (int r = 0; r < 32; r++) begin
      if (mask[r]) begin
        expected.token   = index;
        expected.id      = spec.id;
        expected.rank    = 5'(r);
        expected.slot    = rank_counter[r];
        expected.base    = token.base;
        expected.count   = 6'(token.blocks - 1);
        expected.tag     = token.tag;
        expected.experts = 8'h0;
        expected.weight  = '0;
        for (int j = 0; j < 8; j++) begin
          if (spec.experts[8*j+3 +: 5] == 5'(r)) begin
            expected.experts[spec.experts[8*j +: 3]]        = 1'b1;
            expected.weight[16*spec.experts[8*j +: 3] +: 16] = spec.weights[16*j +: 16];
          end
        end
        made++;
        expected.last   = made == total;
        rank_counter[r] = rank_counter[r] + 16'h1;
        expected_descriptors.push_back(expected);
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Descriptor check
  // ----------------------------------------------------------------

  function automatic void check_descriptor();
    descriptor_t expected;
    string       text;

    expected = expected_descriptors.pop_front();
    text     = "";
    if (desc_token   !== expected.id)      text = {text, $sformatf(" token %h/%h",   desc_token,   expected.id)};
    if (desc_rank    !== expected.rank)    text = {text, $sformatf(" rank %0d/%0d",  desc_rank,    expected.rank)};
    if (desc_slot    !== expected.slot)    text = {text, $sformatf(" slot %0d/%0d",  desc_slot,    expected.slot)};
    if (desc_base    !== expected.base)    text = {text, $sformatf(" base %0d/%0d",  desc_base,    expected.base)};
    if (desc_count   !== expected.count)   text = {text, $sformatf(" count %0d/%0d", desc_count,   expected.count)};
    if (desc_tag     !== expected.tag)     text = {text, $sformatf(" tag %0d/%0d",   desc_tag,     expected.tag)};
    if (desc_experts !== expected.experts) text = {text, $sformatf(" experts %b/%b", desc_experts, expected.experts)};
    if (desc_weight  !== expected.weight)  text = {text, $sformatf(" weight %h/%h",  desc_weight,  expected.weight)};
    if (desc_last    !== expected.last)    text = {text, $sformatf(" last %b/%b",    desc_last,    expected.last)};
    if (text != "")
      fail($sformatf("descriptor of token %0d rank %0d differs (seen/expected):%s",
                     expected.token, expected.rank, text));

    // first descriptor latency
    if (tokens.exists(expected.token)) begin
      if (tokens[expected.token].descriptors_seen == 0) begin
        if (cycle - tokens[expected.token].last_edge > longint'(latency_max))
          latency_max = int'(cycle - tokens[expected.token].last_edge);
        latency_count++;
      end
      tokens[expected.token].descriptors_seen++;
    end

    count_descriptors++;
    total_descriptors++;
    ni_inbox.push_back(expected);
    if (expected.last)
      drop_pending(cycle);
  endfunction

  // Descriptors are taken before routing at one edge, so a descriptor
  // can never be matched with routing that the same edge took.
  always @(posedge clk) begin
    if (core_reset_low) begin
      desc_waiting = 0;
    end else begin
      if (desc_waiting && (desc_valid !== 1'b1 || desc_payload !== desc_held))
        fail("descriptor dropped or changed before its transfer");
      desc_waiting = desc_valid === 1'b1 && desc_ready !== 1'b1;
      desc_held    = desc_payload;
    end

    if (judging && local_epoch == core_epoch) begin
      if (desc_valid === 1'b1 && expected_descriptors.size() == 0 && routed.size() > 0)
        expand_routed();
      if (desc_valid === 1'b1 && expected_descriptors.size() == 0)
        fail("descriptor valid with no routed token owing one");
      else if (desc_valid === 1'b1 && desc_ready === 1'b1)
        check_descriptor();

      if (route_valid === 1'b1 && route_ready === 1'b1) begin
        route_token_taken();
        accepted = 1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------

  always @(negedge clk) begin
    if (local_epoch != core_epoch) begin
      local_epoch = core_epoch;
      routed.delete();
      route_valid = 1'b0;
      route_due   = -1;
      accepted    = 0;
    end

    desc_ready = !desc_stall && chance(desc_ready_pct);

    if (accepted || !route_valid) begin
      accepted    = 0;
      route_valid = 1'b0;
      if (route_plan.size() > 0) begin
        if (route_late_max == 0) begin
          route_valid = 1'b1;
        end else if (tokens.exists(routes_done) && tokens[routes_done].last_edge >= 0) begin
          if (route_due < 0)
            route_due = tokens[routes_done].last_edge + longint'(random_range(1, route_late_max));
          if (cycle >= route_due) begin
            route_valid = 1'b1;
            route_due   = -1;
          end
        end
        if (route_valid) begin
          route_expert = route_plan[0].experts;
          route_weight = route_plan[0].weights;
          route_token  = route_plan[0].id;
          route_first  = route_plan[0].first;
        end
      end
    end
  end

endmodule
