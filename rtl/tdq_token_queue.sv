// ------------------------------------------------------------------
// tdq_token_queue.sv
// Pending tokens and their block commits
// ------------------------------------------------------------------

module tdq_token_queue
  import tdq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        token_start,
  input  logic [SLOT_BITS-1:0]        start_base,
  input  logic [TOKEN_TAG_BITS-1:0]   start_tag,
  input  logic                        token_end,
  input  logic [BLOCK_INDEX_BITS-1:0] end_count,

  input  logic                        commit,
  input  logic                        pop,
  input  logic                        retire,

  output logic [SLOT_BITS-1:0]        head_base,
  output logic [BLOCK_INDEX_BITS-1:0] head_count,
  output logic [TOKEN_TAG_BITS-1:0]   head_tag,
  output logic                        head_done,
  output logic                        next_done,
  output logic [PENDING_BITS-1:0]     pending_tokens
);

  localparam int DEPTH = PENDING_TOKENS;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ----------------------------------------------------------------
  // Commit capture
  // ----------------------------------------------------------------

  logic commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_q <= 1'b0;
    else
      commit_q <= commit;
  end

  // ----------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------

  logic [INDEX_BITS-1:0] head_q;
  logic [INDEX_BITS-1:0] tail_q;
  logic [INDEX_BITS-1:0] open_index;
  logic [INDEX_BITS-1:0] commit_index_q;
  logic [PENDING_BITS-1:0] count_q;

  assign open_index = tail_q - 1'b1;

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic                        valid_q     [DEPTH];
  logic [SLOT_BITS-1:0]        base_q      [DEPTH];
  logic [TOKEN_TAG_BITS-1:0]   tag_q       [DEPTH];
  logic [BLOCK_INDEX_BITS-1:0] count_end_q [DEPTH];
  logic                        complete_q  [DEPTH];
  logic [BLOCK_INDEX_BITS:0]   committed_q [DEPTH];

  logic [DEPTH-1:0] commit_hit;
  logic [DEPTH-1:0] done_after;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      commit_hit[i] = commit_q & (commit_index_q == INDEX_BITS'(i));
      done_after[i] = valid_q[i]
                    & complete_q[i]
                    & ((committed_q[i] + (BLOCK_INDEX_BITS+1)'(commit_hit[i]))
                       == ((BLOCK_INDEX_BITS+1)'(count_end_q[i]) + 1'b1));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                      push_here;
    logic                      entry_clk;
    logic [SLOT_BITS-1:0]      entry_base_q;
    logic [TOKEN_TAG_BITS-1:0] entry_tag_q;

    assign push_here = token_start & (tail_q == INDEX_BITS'(i));

    tdq_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push_here),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_base_q <= start_base;
      entry_tag_q  <= start_tag;
    end

    assign base_q[i] = entry_base_q;
    assign tag_q[i]  = entry_tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i]     <= 1'b0;
        complete_q[i]  <= 1'b0;
        committed_q[i] <= '0;
        count_end_q[i] <= '0;
      end else if (push_here) begin
        valid_q[i]     <= 1'b1;
        complete_q[i]  <= 1'b0;
        committed_q[i] <= '0;
      end else begin
        if (pop && head_q == INDEX_BITS'(i))
          valid_q[i] <= 1'b0;
        if (token_end && open_index == INDEX_BITS'(i)) begin
          complete_q[i]  <= 1'b1;
          count_end_q[i] <= end_count;
        end
        if (commit_hit[i])
          committed_q[i] <= committed_q[i] + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Pointer and count update
  // ----------------------------------------------------------------

  // The head leaves at the load of its last descriptor, and the token
  // stays pending until that descriptor is transferred. The commit index
  // moves on only with a commit, because a full queue of committed
  // tokens wraps it onto the head, which is complete already.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q         <= '0;
      tail_q         <= '0;
      commit_index_q <= '0;
      count_q        <= '0;
    end else begin
      if (token_start)
        tail_q <= tail_q + 1'b1;
      if (pop)
        head_q <= head_q + 1'b1;
      if (commit_q && done_after[commit_index_q])
        commit_index_q <= commit_index_q + 1'b1;
      count_q <= count_q + PENDING_BITS'(token_start) - PENDING_BITS'(retire);
    end
  end

  // ----------------------------------------------------------------
  // Head view
  // ----------------------------------------------------------------

  // A commit from the pin may complete the head a cycle before its
  // capture counts it. Slice 3 stands next to the middle of the strip,
  // so the pin reaches routing readiness through a few gates only and
  // saves one edge of store latency. Back-to-back commits skip it.
  logic [INDEX_BITS-1:0] next_index;
  logic [DEPTH-1:0]      needs_one;
  logic [DEPTH-1:0]      early_done;

  assign next_index = head_q + 1'b1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      needs_one[i]  = valid_q[i]
                    & complete_q[i]
                    & (committed_q[i] == (BLOCK_INDEX_BITS+1)'(count_end_q[i]));
      early_done[i] = commit
                    & !commit_q
                    & (commit_index_q == INDEX_BITS'(i))
                    & needs_one[i];
    end
  end

  assign head_base      = base_q[head_q];
  assign head_count     = count_end_q[head_q];
  assign head_tag       = tag_q[head_q];
  assign head_done      = done_after[head_q] | early_done[head_q];
  assign next_done      = done_after[next_index] | early_done[next_index];
  assign pending_tokens = count_q;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Reset may be unknown in the first cycles of a four-state run, so the
  // checks are off until it is a clean one.
  pending_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(token_start && !retire && count_q == PENDING_BITS'(DEPTH))
  );

  pending_underflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(retire && count_q == '0)
  );

  pop_has_token: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !pop || valid_q[head_q]
  );

  commit_has_token: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !commit_q || valid_q[commit_index_q]
  );

endmodule
