// ------------------------------------------------------------------
// tdq_store_ctrl.sv
// Slot ring, release tracking and egress read issue
// ------------------------------------------------------------------

module tdq_store_ctrl
  import tdq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        port_enable,

  input  logic                        block_alloc,
  input  logic                        token_start,
  input  logic                        token_end,
  input  logic [TOKEN_TAG_BITS-1:0]   token_end_tag,
  input  logic [BLOCK_INDEX_BITS-1:0] token_end_count,
  output logic [SLOT_BITS-1:0]        alloc_slot,
  output logic [SLOT_BITS:0]          stored_slots,
  output logic [7:0]                  stored_tokens,
  output logic                        store_high,
  output logic                        store_empty,
  output logic                        token_released,

  input  logic                        egr0_req_valid,
  output logic                        egr0_req_ready,
  input  logic [SLOT_BITS-1:0]        egr0_req_slot,
  input  logic [BLOCK_INDEX_BITS-1:0] egr0_req_count,
  input  logic                        egr0_req_release,
  input  logic                        egr1_req_valid,
  output logic                        egr1_req_ready,
  input  logic [SLOT_BITS-1:0]        egr1_req_slot,
  input  logic [BLOCK_INDEX_BITS-1:0] egr1_req_count,
  input  logic                        egr1_req_release,

  input  logic                        scale_next_valid,
  input  logic [2:0]                  scale_next_owner,

  input  logic                        credit0,
  input  logic                        credit1,
  input  logic                        return0_valid,
  input  logic                        return0_release,
  input  logic [TOKEN_TAG_BITS-1:0]   return0_tag,
  input  logic                        return1_valid,
  input  logic                        return1_release,
  input  logic [TOKEN_TAG_BITS-1:0]   return1_tag,

  output logic                        cmd0_valid,
  output logic [SLOT_BITS-1:0]        cmd0_slot,
  output logic                        cmd0_beat,
  output logic                        cmd0_last,
  output logic                        cmd0_release,
  output logic                        cmd1_valid,
  output logic [SLOT_BITS-1:0]        cmd1_slot,
  output logic                        cmd1_beat,
  output logic                        cmd1_last,
  output logic                        cmd1_release,
  output logic                        cmd_store_high
);

  localparam int PORTS         = 2;
  localparam int RELEASE_DEPTH = 8;
  localparam int RELEASE_BITS  = $clog2(RELEASE_DEPTH);
  localparam int RELEASE_LEVEL = $clog2(RELEASE_DEPTH + 1);
  localparam int CREDIT_BITS   = $clog2(EGR_FIFO_DEPTH + 1);

  // Fewer than 16 requests of a port are outstanding (port register,
  // issuer, credit FIFO and output stage), so six-bit request counts
  // never meet a release target by wrapping.
  localparam int COUNT_BITS    = 6;

  // ----------------------------------------------------------------
  // Port views as arrays
  // ----------------------------------------------------------------

  logic                        req_valid   [PORTS];
  logic [SLOT_BITS-1:0]        req_slot    [PORTS];
  logic [BLOCK_INDEX_BITS-1:0] req_count   [PORTS];
  logic                        req_release [PORTS];
  logic                        credit      [PORTS];
  logic                        ret_valid   [PORTS];
  logic                        ret_release [PORTS];
  logic [TOKEN_TAG_BITS-1:0]   ret_tag     [PORTS];

  assign req_valid[0]   = egr0_req_valid;
  assign req_valid[1]   = egr1_req_valid;
  assign req_slot[0]    = egr0_req_slot;
  assign req_slot[1]    = egr1_req_slot;
  assign req_count[0]   = egr0_req_count;
  assign req_count[1]   = egr1_req_count;
  assign req_release[0] = egr0_req_release;
  assign req_release[1] = egr1_req_release;
  assign credit[0]      = credit0;
  assign credit[1]      = credit1;
  assign ret_valid[0]   = return0_valid;
  assign ret_valid[1]   = return1_valid;
  assign ret_release[0] = return0_release;
  assign ret_release[1] = return1_release;
  assign ret_tag[0]     = return0_tag;
  assign ret_tag[1]     = return1_tag;

  // ----------------------------------------------------------------
  // Ring and token table
  // ----------------------------------------------------------------

  logic [SLOT_BITS-1:0]        alloc_slot_q;
  logic [TOKEN_TAG_BITS-1:0]   tail_tag_q;
  logic [SLOT_BITS:0]          stored_slots_q;
  logic [7:0]                  stored_tokens_q;
  logic                        store_high_q;
  logic [BLOCK_INDEX_BITS-1:0] table_count_q [MAX_STORED_TOKENS];
  logic [MAX_STORED_TOKENS-1:0] released_q;

  logic                        act;
  logic [TOKEN_TAG_BITS-1:0]   act_tag;
  logic                        advance;
  logic                        advance_q;
  logic [BLOCK_INDEX_BITS-1:0] freed_count_q;

  // The block count of a finished token is written an edge after its
  // last beat, which keeps the port pins off the 128 table enables. A
  // release of that token comes long after.
  logic                        end_q;
  logic [TOKEN_TAG_BITS-1:0]   end_tag_q;
  logic [BLOCK_INDEX_BITS-1:0] end_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      end_q <= 1'b0;
    else
      end_q <= token_end;
  end

  always_ff @(posedge clk) begin
    end_tag_q   <= token_end_tag;
    end_count_q <= token_end_count;
  end

  for (genvar t = 0; t < MAX_STORED_TOKENS; t++) begin : g_table
    logic                        table_clk;
    logic [BLOCK_INDEX_BITS-1:0] count_q;

    tdq_clock_gate u_table_gate (
      .clk     (clk),
      .enable  (end_q && end_tag_q == TOKEN_TAG_BITS'(t)),
      .scan_en (scan_en),
      .gclk    (table_clk)
    );

    always_ff @(posedge table_clk) begin
      count_q <= end_count_q;
    end

    assign table_count_q[t] = count_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        released_q[t] <= 1'b0;
      else if (advance && tail_tag_q == TOKEN_TAG_BITS'(t))
        released_q[t] <= 1'b0;
      else if (act && act_tag == TOKEN_TAG_BITS'(t))
        released_q[t] <= 1'b1;
    end
  end

  // The tail passes released tokens in allocation order. The flag of
  // the tail token is looked up a cycle ahead, so the tail moves at most
  // every second cycle, which still outpaces dispatch. Its slots leave
  // the counts one edge after the move, because the table read and the
  // count update together do not fit one cycle. The counts then
  // overstate the store for a cycle, which only delays dispatch.
  logic tail_released_q;

  assign advance = tail_released_q & !advance_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_released_q <= 1'b0;
      advance_q       <= 1'b0;
    end else begin
      tail_released_q <= released_q[tail_tag_q];
      advance_q       <= advance;
    end
  end

  always_ff @(posedge clk) begin
    freed_count_q <= table_count_q[tail_tag_q];
  end

  // The sums without this cycle's allocation are formed from registers,
  // so the port pins only choose between two of them.
  logic [SLOT_BITS:0] slots_kept;
  logic [7:0]         tokens_kept;

  assign slots_kept  = stored_slots_q - (advance_q ? (SLOT_BITS+1)'(freed_count_q) + 1'b1 : '0);
  assign tokens_kept = stored_tokens_q - 8'(advance_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot_q    <= '0;
      tail_tag_q      <= '0;
      stored_slots_q  <= '0;
      stored_tokens_q <= '0;
      store_high_q    <= 1'b0;
    end else begin
      if (block_alloc)
        alloc_slot_q <= alloc_slot_q + 1'b1;
      if (advance)
        tail_tag_q <= tail_tag_q + 1'b1;
      stored_slots_q  <= block_alloc ? slots_kept + 1'b1 : slots_kept;
      stored_tokens_q <= token_start ? tokens_kept + 1'b1 : tokens_kept;
      store_high_q    <= stored_slots_q > (SLOT_BITS+1)'(STORE_HIGH_SLOTS);
    end
  end

  assign alloc_slot    = alloc_slot_q;
  assign stored_slots  = stored_slots_q;
  assign stored_tokens = stored_tokens_q;
  assign store_high    = store_high_q;
  assign store_empty   = stored_slots_q == '0;

  // ----------------------------------------------------------------
  // Request ports
  // ----------------------------------------------------------------

  logic                        req_ready_q   [PORTS];
  logic                        req_full_q    [PORTS];
  logic [SLOT_BITS-1:0]        req_slot_q    [PORTS];
  logic [BLOCK_INDEX_BITS-1:0] req_count_q   [PORTS];
  logic                        req_release_q [PORTS];
  logic                        accept        [PORTS];
  logic                        take          [PORTS];

  logic [COUNT_BITS-1:0]       accepted_q    [PORTS];
  logic [COUNT_BITS-1:0]       accepted_next [PORTS];
  logic [COUNT_BITS-1:0]       returned_q    [PORTS];

  logic [RELEASE_LEVEL-1:0]    release_count_q [PORTS];
  logic                        release_push    [PORTS];
  logic                        release_pop     [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_request
    logic                        request_clk;
    logic                        full_next;
    logic [SLOT_BITS-1:0]        slot_q;
    logic [BLOCK_INDEX_BITS-1:0] count_q;
    logic                        release_q;

    assign accept[p]        = req_valid[p] & req_ready_q[p];
    assign accepted_next[p] = accepted_q[p] + COUNT_BITS'(accept[p]);
    assign release_push[p]  = accept[p] & req_release[p];
    assign full_next        = (req_full_q[p] & !take[p]) | accept[p];

    tdq_clock_gate u_request_gate (
      .clk     (clk),
      .enable  (accept[p]),
      .scan_en (scan_en),
      .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
      slot_q    <= req_slot[p];
      count_q   <= req_count[p];
      release_q <= req_release[p];
    end

    assign req_slot_q[p]    = slot_q;
    assign req_count_q[p]   = count_q;
    assign req_release_q[p] = release_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_ready_q[p]     <= 1'b0;
        req_full_q[p]      <= 1'b0;
        accepted_q[p]      <= '0;
        returned_q[p]      <= '0;
        release_count_q[p] <= '0;
      end else begin
        req_ready_q[p]     <= port_enable
                            & !full_next
                            & (release_count_q[p] + RELEASE_LEVEL'(release_push[p]) < RELEASE_LEVEL'(RELEASE_DEPTH));
        req_full_q[p]      <= full_next;
        accepted_q[p]      <= accepted_next[p];
        returned_q[p]      <= returned_q[p] + COUNT_BITS'(ret_valid[p]);
        release_count_q[p] <= release_count_q[p] + RELEASE_LEVEL'(release_push[p]) - RELEASE_LEVEL'(release_pop[p]);
      end
    end
  end

  assign egr0_req_ready = req_ready_q[0];
  assign egr1_req_ready = req_ready_q[1];

  // ----------------------------------------------------------------
  // Release tracking
  // ----------------------------------------------------------------

  // A release records the accepted count of the other port, taken
  // after this edge so that a request accepted there in the same cycle
  // counts as earlier. Its own port returns in order, so the release
  // is complete on its own side when its last beat returns. The other
  // side is complete once that port's returned count has equalled the
  // record. The count moves by one at most per cycle, so an equality
  // check every cycle with a sticky flag cannot miss it, however far
  // the other port runs ahead while this one is stalled.
  logic [COUNT_BITS-1:0]     release_target_q   [PORTS][RELEASE_DEPTH];
  logic [TOKEN_TAG_BITS-1:0] release_tag_q      [PORTS][RELEASE_DEPTH];
  logic                      release_returned_q [PORTS][RELEASE_DEPTH];
  logic                      release_reached_q  [PORTS][RELEASE_DEPTH];
  logic [RELEASE_BITS-1:0]   release_write_q    [PORTS];
  logic [RELEASE_BITS-1:0]   release_mark_q     [PORTS];
  logic [RELEASE_BITS-1:0]   release_read_q     [PORTS];
  logic                      release_ready      [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_release
    logic release_mark;

    assign release_mark = ret_valid[p] & ret_release[p];

    assign release_ready[p] = (release_count_q[p] != '0)
                            & release_returned_q[p][release_read_q[p]]
                            & release_reached_q[p][release_read_q[p]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_write_q[p] <= '0;
        release_mark_q[p]  <= '0;
        release_read_q[p]  <= '0;
        for (int i = 0; i < RELEASE_DEPTH; i++) begin
          release_returned_q[p][i] <= 1'b0;
          release_reached_q[p][i]  <= 1'b0;
        end
      end else begin
        for (int i = 0; i < RELEASE_DEPTH; i++) begin
          if (release_push[p] && release_write_q[p] == RELEASE_BITS'(i)) begin
            release_returned_q[p][i] <= 1'b0;
            release_reached_q[p][i]  <= 1'b0;
          end else begin
            if (release_mark && release_mark_q[p] == RELEASE_BITS'(i))
              release_returned_q[p][i] <= 1'b1;
            if (returned_q[1-p] == release_target_q[p][i])
              release_reached_q[p][i] <= 1'b1;
          end
        end
        if (release_push[p])
          release_write_q[p] <= release_write_q[p] + 1'b1;
        if (release_mark)
          release_mark_q[p] <= release_mark_q[p] + 1'b1;
        if (release_pop[p])
          release_read_q[p] <= release_read_q[p] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (release_push[p])
        release_target_q[p][release_write_q[p]] <= accepted_next[1-p];
      if (release_mark)
        release_tag_q[p][release_mark_q[p]] <= ret_tag[p];
    end
  end

  // One release acts per cycle, port 0 first. The token is marked in
  // the table an edge later, which keeps the queue read and the table
  // decode in separate cycles.
  logic                      act_q;
  logic [TOKEN_TAG_BITS-1:0] act_tag_q;

  assign release_pop[0] = release_ready[0];
  assign release_pop[1] = release_ready[1] & !release_ready[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      act_q <= 1'b0;
    else
      act_q <= release_pop[0] | release_pop[1];
  end

  always_ff @(posedge clk) begin
    act_tag_q <= release_pop[0] ? release_tag_q[0][release_read_q[0]]
                                : release_tag_q[1][release_read_q[1]];
  end

  assign act            = act_q;
  assign act_tag        = act_tag_q;
  assign token_released = act_q;

  // ----------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------

  logic                        active_q      [PORTS];
  logic [SLOT_BITS-1:0]        cur_slot_q    [PORTS];
  logic                        cur_beat_q    [PORTS];
  logic [BLOCK_INDEX_BITS-1:0] left_q        [PORTS];
  logic                        cur_release_q [PORTS];
  logic [CREDIT_BITS-1:0]      credits_q     [PORTS];
  logic                        blocked       [PORTS];
  logic                        issue         [PORTS];
  logic                        finish        [PORTS];
  logic                        scale_clash   [PORTS];

  // A beat-0 read is held a cycle when the owning slice writes a scale
  // in that cycle, and port 1 also yields to a beat-0 read of port 0 in
  // the same slice, because the scale macro has a single port.
  always_comb begin
    for (int p = 0; p < PORTS; p++)
      scale_clash[p] = scale_next_valid & (cur_slot_q[p][2:0] == scale_next_owner);
    blocked[0] = !cur_beat_q[0] & scale_clash[0];
    issue[0]   = active_q[0] & (credits_q[0] != '0) & !blocked[0];
    blocked[1] = !cur_beat_q[1]
               & (scale_clash[1]
                  | (issue[0] & !cur_beat_q[0] & (cur_slot_q[0][2:0] == cur_slot_q[1][2:0])));
    issue[1]   = active_q[1] & (credits_q[1] != '0) & !blocked[1];
  end

  logic                 cmd_valid_q   [PORTS];
  logic [SLOT_BITS-1:0] cmd_slot_q    [PORTS];
  logic                 cmd_beat_q    [PORTS];
  logic                 cmd_last_q    [PORTS];
  logic                 cmd_release_q [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_issue
    assign finish[p] = issue[p] & cur_beat_q[p] & (left_q[p] == '0);
    assign take[p]   = req_full_q[p] & (!active_q[p] | finish[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q[p]   <= 1'b0;
        credits_q[p]  <= CREDIT_BITS'(EGR_FIFO_DEPTH);
        cmd_valid_q[p] <= 1'b0;
      end else begin
        if (take[p])
          active_q[p] <= 1'b1;
        else if (finish[p])
          active_q[p] <= 1'b0;
        credits_q[p]   <= credits_q[p] - CREDIT_BITS'(issue[p]) + CREDIT_BITS'(credit[p]);
        cmd_valid_q[p] <= issue[p];
      end
    end

    logic                        issue_clk;
    logic [SLOT_BITS-1:0]        slot_q;
    logic                        beat_q;
    logic [BLOCK_INDEX_BITS-1:0] left_blocks_q;
    logic                        release_q;

    // The gate opens for every active cycle, so the late issue decision
    // stays off the enable and only selects the data.
    tdq_clock_gate u_issue_gate (
      .clk     (clk),
      .enable  (req_full_q[p] | active_q[p]),
      .scan_en (scan_en),
      .gclk    (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      if (take[p]) begin
        slot_q        <= req_slot_q[p];
        beat_q        <= 1'b0;
        left_blocks_q <= req_count_q[p];
        release_q     <= req_release_q[p];
      end else if (issue[p]) begin
        beat_q <= !beat_q;
        if (beat_q) begin
          slot_q        <= slot_q + 1'b1;
          left_blocks_q <= left_blocks_q - 1'b1;
        end
      end
    end

    assign cur_slot_q[p]    = slot_q;
    assign cur_beat_q[p]    = beat_q;
    assign left_q[p]        = left_blocks_q;
    assign cur_release_q[p] = release_q;

    always_ff @(posedge clk) begin
      cmd_slot_q[p]    <= cur_slot_q[p];
      cmd_beat_q[p]    <= cur_beat_q[p];
      cmd_last_q[p]    <= cur_beat_q[p] & (left_q[p] == '0);
      cmd_release_q[p] <= cur_release_q[p];
    end
  end

  // ----------------------------------------------------------------
  // Command broadcast
  // ----------------------------------------------------------------

  logic cmd_store_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_store_high_q <= 1'b0;
    else
      cmd_store_high_q <= store_high_q;
  end

  assign cmd0_valid     = cmd_valid_q[0];
  assign cmd0_slot      = cmd_slot_q[0];
  assign cmd0_beat      = cmd_beat_q[0];
  assign cmd0_last      = cmd_last_q[0];
  assign cmd0_release   = cmd_release_q[0];
  assign cmd1_valid     = cmd_valid_q[1];
  assign cmd1_slot      = cmd_slot_q[1];
  assign cmd1_beat      = cmd_beat_q[1];
  assign cmd1_last      = cmd_last_q[1];
  assign cmd1_release   = cmd_release_q[1];
  assign cmd_store_high = cmd_store_high_q;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Reset may be unknown in the first cycles of a four-state run, so the
  // checks are off until it is a clean one.
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    credit_range: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      credits_q[p] <= CREDIT_BITS'(EGR_FIFO_DEPTH)
    );
  end

  ring_not_overfilled: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(block_alloc && stored_slots_q == (SLOT_BITS+1)'(SLOTS))
  );

endmodule
