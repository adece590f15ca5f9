// ------------------------------------------------------------------
// tdq_ni_model.sv
// Network interface: egress requests, release and data check
// ------------------------------------------------------------------

module tdq_ni_model (
  input  logic         clk,

  output logic         egr0_req_valid,
  input  logic         egr0_req_ready,
  output logic [8:0]   egr0_req_slot,
  output logic [5:0]   egr0_req_count,
  output logic         egr0_req_release,
  input  logic         egr0_valid,
  output logic         egr0_ready,
  input  logic [511:0] egr0_data,
  input  logic [7:0]   egr0_scale,
  input  logic [12:0]  egr0_tag,
  input  logic         egr0_last,

  output logic         egr1_req_valid,
  input  logic         egr1_req_ready,
  output logic [8:0]   egr1_req_slot,
  output logic [5:0]   egr1_req_count,
  output logic         egr1_req_release,
  input  logic         egr1_valid,
  output logic         egr1_ready,
  input  logic [511:0] egr1_data,
  input  logic [7:0]   egr1_scale,
  input  logic [12:0]  egr1_tag,
  input  logic         egr1_last
);

  import tdq_tb_pkg::*;

  // ----------------------------------------------------------------
  // Port arrays
  // ----------------------------------------------------------------

  logic         request_valid   [2];
  logic         request_ready   [2];
  logic [8:0]   request_slot    [2];
  logic [5:0]   request_count   [2];
  logic         request_release [2];
  logic         beat_valid      [2];
  logic         beat_ready      [2];
  logic [511:0] beat_data       [2];
  logic [7:0]   beat_scale      [2];
  logic [12:0]  beat_tag        [2];
  logic         beat_last       [2];

  assign egr0_req_valid   = request_valid[0];
  assign egr0_req_slot    = request_slot[0];
  assign egr0_req_count   = request_count[0];
  assign egr0_req_release = request_release[0];
  assign egr0_ready       = beat_ready[0];
  assign egr1_req_valid   = request_valid[1];
  assign egr1_req_slot    = request_slot[1];
  assign egr1_req_count   = request_count[1];
  assign egr1_req_release = request_release[1];
  assign egr1_ready       = beat_ready[1];

  assign request_ready[0] = egr0_req_ready;
  assign request_ready[1] = egr1_req_ready;
  assign beat_valid[0]    = egr0_valid;
  assign beat_valid[1]    = egr1_valid;
  assign beat_data[0]     = egr0_data;
  assign beat_data[1]     = egr1_data;
  assign beat_scale[0]    = egr0_scale;
  assign beat_scale[1]    = egr1_scale;
  assign beat_tag[0]      = egr0_tag;
  assign beat_tag[1]      = egr1_tag;
  assign beat_last[0]     = egr0_last;
  assign beat_last[1]     = egr1_last;

  request_t current  [2];
  bit       accepted [2] = '{0, 0};
  int       local_epoch  = 0;
  bit       beat_waiting [2] = '{0, 0};
  logic [533:0] beat_held [2];

  initial begin
    for (int p = 0; p < 2; p++) begin
      request_valid[p]   = 1'b0;
      request_slot[p]    = '0;
      request_count[p]   = '0;
      request_release[p] = 1'b0;
      beat_ready[p]      = 1'b0;
    end
    request_serial      = 0;
    same_cycle_releases = 0;
  end

  // ----------------------------------------------------------------
  // One read of the token per descriptor
  // ----------------------------------------------------------------

  function automatic int choose_port(int policy, int index);
    case (policy)
      PORT_RANDOM:   return int'($urandom % 2);
      PORT_REVERSED: return 1 - index % 2;
      default:       return index % 2;
    endcase
  endfunction

  function automatic void plan_descriptor(descriptor_t descriptor);
    int       index;
    int       policy;
    int       port;
    int       blocks;
    int       chunks;
    int       left;
    int       size;
    int       offset;
    request_t request;

    index = descriptor.token;
    if (!tokens.exists(index)) begin
      fail($sformatf("descriptor for token %0d, which holds no slots", index));
      return;
    end

    policy = (tokens[index].spec.port_policy >= 0) ? tokens[index].spec.port_policy : ni_port_policy;
    port   = choose_port(policy, tokens[index].descriptors_planned);
    tokens[index].descriptors_planned++;

    blocks = int'(descriptor.count) + 1;
    chunks = 1;
    if (blocks > 1 && chance(ni_split_pct))
      chunks = random_range(2, (blocks < 3) ? blocks : 3);

    offset = 0;
    for (int c = 0; c < chunks; c++) begin
      left = blocks - offset;
      size = (c == chunks - 1) ? left : random_range(1, left - (chunks - 1 - c));
      request.id          = request_serial++;
      request.token       = index;
      request.port        = (chunks > 1 && policy == PORT_RANDOM) ? int'($urandom % 2) : port;
      request.base        = 9'((int'(descriptor.base) + offset) % 512);
      request.count       = 6'(size - 1);
      request.is_release  = descriptor.last && c == chunks - 1;
      request.ready_edge  = cycle + longint'(random_range(0, ni_delay_max));
      request.accept_edge = -1;
      ni_issue[request.port].push_back(request);
      tokens[index].requests_planned++;
      offset += size;
    end

    if (descriptor.last)
      tokens[index].requests_total = tokens[index].requests_planned;
  endfunction

  // ----------------------------------------------------------------
  // Accepted requests and returned beats
  // ----------------------------------------------------------------

  function automatic void take_request(int port);
    request_t request;
    beat_t    beat;
    int       beats;

    request             = current[port];
    request.accept_edge = cycle;
    tokens[request.token].requests_accepted++;
    ni_outstanding[port].push_back(request);

    beats = 2 * (int'(request.count) + 1);
    for (int i = 0; i < beats; i++) begin
      beat.request = request.id;
      beat.slot    = 9'((int'(request.base) + i / 2) % 512);
      beat.beat    = 1'(i % 2);
      beat.last    = i == beats - 1;
      egress_expected[port].push_back(beat);
    end
  endfunction

  function automatic void check_beat(int port);
    beat_t        expected;
    logic [511:0] data;
    string        text;
    int           slot;

    expected = egress_expected[port].pop_front();
    slot     = int'(expected.slot);
    data     = slot_data[slot][512*expected.beat +: 512];
    text     = "";

    if (beat_data[port] !== data) begin
      for (int i = 0; i < 64; i++) begin
        if (beat_data[port][8*i +: 8] !== data[8*i +: 8]) begin
          text = {text, $sformatf(" element %0d %h/%h", 64*expected.beat + i,
                                  beat_data[port][8*i +: 8], data[8*i +: 8])};
          break;
        end
      end
    end
    if (beat_scale[port] !== slot_scale[slot])
      text = {text, $sformatf(" scale %h/%h", beat_scale[port], slot_scale[slot])};
    if (beat_tag[port] !== slot_tag[slot])
      text = {text, $sformatf(" tag %h/%h", beat_tag[port], slot_tag[slot])};
    if (beat_last[port] !== expected.last)
      text = {text, $sformatf(" last %b/%b", beat_last[port], expected.last)};
    if (text != "")
      fail($sformatf("egress port %0d slot %0d beat %0d differs (seen/expected):%s",
                     port, slot, expected.beat, text));

    total_egress_beats++;
    if (expected.last)
      void'(ni_outstanding[port].pop_front());
  endfunction

  function automatic bit returned(request_t request);
    int other;
    other = 1 - request.port;
    for (int i = 0; i < ni_outstanding[request.port].size(); i++)
      if (ni_outstanding[request.port][i].id == request.id)
        return 0;
    for (int i = 0; i < ni_outstanding[other].size(); i++)
      if (ni_outstanding[other][i].accept_edge <= request.accept_edge)
        return 0;
    return 1;
  endfunction

  function automatic void release_token(int index);
    int slot;
    for (int b = 0; b < tokens[index].blocks; b++) begin
      slot = (int'(tokens[index].base) + b) % 512;
      slot_owner[slot]     = -1;
      slot_free_edge[slot] = cycle;
    end
    tokens.delete(index);
    drop_stored(cycle);
    count_releases++;
  endfunction

  function automatic void check_releases();
    for (int i = pending_releases.size() - 1; i >= 0; i--) begin
      if (returned(pending_releases[i])) begin
        release_token(pending_releases[i].token);
        pending_releases.delete(i);
      end
    end
  endfunction

  always @(posedge clk) begin
    bit taken [2];

    for (int p = 0; p < 2; p++) begin
      if (core_reset_low) begin
        beat_waiting[p] = 0;
      end else begin
        if (beat_waiting[p] && (beat_valid[p] !== 1'b1 ||
                                {beat_data[p], beat_scale[p], beat_tag[p], beat_last[p]} !== beat_held[p]))
          fail($sformatf("egress port %0d beat dropped or changed before its transfer", p));
        beat_waiting[p] = beat_valid[p] === 1'b1 && beat_ready[p] !== 1'b1;
        beat_held[p]    = {beat_data[p], beat_scale[p], beat_tag[p], beat_last[p]};
      end
    end

    if (judging && local_epoch == core_epoch) begin

      // beats before requests, so no beat matches a request of the same edge
      for (int p = 0; p < 2; p++) begin
        if (beat_valid[p] === 1'b1 && egress_expected[p].size() == 0)
          fail($sformatf("egress port %0d valid with no request outstanding", p));
        else if (beat_valid[p] === 1'b1 && beat_ready[p] === 1'b1)
          check_beat(p);
      end

      for (int p = 0; p < 2; p++) begin
        taken[p] = request_valid[p] === 1'b1 && request_ready[p] === 1'b1;
        if (taken[p]) begin
          take_request(p);
          accepted[p] = 1;
        end
      end

      // release rule of the network interface
      for (int p = 0; p < 2; p++) begin
        if (taken[p] && current[p].is_release) begin
          if (tokens[current[p].token].requests_accepted != tokens[current[p].token].requests_total)
            fail($sformatf("bench released token %0d before its other requests were taken", current[p].token));
          if (taken[1 - p] && current[1 - p].token == current[p].token)
            same_cycle_releases++;
          pending_releases.push_back(ni_outstanding[p][$]);
        end
      end

      check_releases();
    end
  end

  // ----------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------

  function automatic bit may_release(int port, request_t head);
    int other;
    int total;
    int taken;

    other = 1 - port;
    total = tokens[head.token].requests_total;
    taken = tokens[head.token].requests_accepted;
    if (taken == total - 1)
      return 1;

    // Both readies are registered, so a request shown now with its
    // ready high is taken at the next edge together with this one.
    return ni_same_cycle && taken == total - 2 &&
           request_valid[other] && current[other].token == head.token && !current[other].is_release &&
           request_ready[other] === 1'b1 && request_ready[port] === 1'b1;
  endfunction

  function automatic void present(int port);
    current[port]         = ni_issue[port].pop_front();
    request_valid[port]   = 1'b1;
    request_slot[port]    = current[port].base;
    request_count[port]   = current[port].count;
    request_release[port] = current[port].is_release;
  endfunction

  always @(negedge clk) begin
    if (local_epoch != core_epoch) begin
      local_epoch = core_epoch;
      for (int p = 0; p < 2; p++) begin
        request_valid[p] = 1'b0;
        accepted[p]      = 0;
      end
    end

    // parked tokens keep their place, later tokens go ahead of them
    for (int i = 0; i < ni_inbox.size() && ni_inbox[i].token <= ni_token_limit; ) begin
      if (ni_inbox[i].token >= ni_park_first && ni_inbox[i].token <= ni_park_last) begin
        i++;
      end else begin
        plan_descriptor(ni_inbox[i]);
        ni_inbox.delete(i);
      end
    end

    for (int p = 0; p < 2; p++) begin
      beat_ready[p] = !egr_stall[p] && chance(egr_ready_pct[p]);
      if (accepted[p]) begin
        accepted[p]      = 0;
        request_valid[p] = 1'b0;
      end
    end

    // plain requests first, then releases that may join them
    for (int p = 0; p < 2; p++)
      if (!request_valid[p] && ni_issue[p].size() > 0 && !ni_issue[p][0].is_release &&
          cycle >= ni_issue[p][0].ready_edge)
        present(p);
    for (int p = 0; p < 2; p++)
      if (!request_valid[p] && ni_issue[p].size() > 0 && ni_issue[p][0].is_release &&
          cycle >= ni_issue[p][0].ready_edge && may_release(p, ni_issue[p][0]))
        present(p);
  end

endmodule
