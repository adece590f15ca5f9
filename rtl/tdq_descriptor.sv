// ------------------------------------------------------------------
// tdq_descriptor.sv
// Routing port, rank prefix sum and descriptors
// ------------------------------------------------------------------

module tdq_descriptor
  import tdq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        port_enable,

  input  logic                        route_valid,
  output logic                        route_ready,
  input  logic [63:0]                 route_expert,
  input  logic [127:0]                route_weight,
  input  logic [15:0]                 route_token,
  input  logic                        route_first,

  output logic                        desc_valid,
  input  logic                        desc_ready,
  output logic [15:0]                 desc_token,
  output logic [4:0]                  desc_rank,
  output logic [15:0]                 desc_slot,
  output logic [SLOT_BITS-1:0]        desc_base,
  output logic [BLOCK_INDEX_BITS-1:0] desc_count,
  output logic [TOKEN_TAG_BITS-1:0]   desc_tag,
  output logic [7:0]                  desc_experts,
  output logic [127:0]                desc_weight,
  output logic                        desc_last,

  input  logic [SLOT_BITS-1:0]        head_base,
  input  logic [BLOCK_INDEX_BITS-1:0] head_count,
  input  logic [TOKEN_TAG_BITS-1:0]   head_tag,
  input  logic                        head_done,
  input  logic                        next_done,
  output logic                        pop,
  output logic                        retire,
  output logic                        descriptor_sent
);

  localparam int RANKS   = 32;
  localparam int CHOICES = 8;

  // ----------------------------------------------------------------
  // Routing buffer
  // ----------------------------------------------------------------

  // The port takes a beat whenever the buffer is free, so that the next
  // token's beat waits here while the engine serves the current one.
  logic         route_ready_q;
  logic         route_transfer;
  logic         buffer_clk;
  logic         buffer_full_q;
  logic [63:0]  buffer_expert_q;
  logic [127:0] buffer_weight_q;
  logic [15:0]  buffer_token_q;
  logic         buffer_first_q;

  assign route_transfer = route_valid & route_ready_q;

  tdq_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (route_transfer),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_expert_q <= route_expert;
    buffer_weight_q <= route_weight;
    buffer_token_q  <= route_token;
    buffer_first_q  <= route_first;
  end

  // distinct ranks of the buffered beat
  logic [3:0] buffer_ranks;

  always_comb begin
    logic repeated;
    buffer_ranks = '0;
    for (int j = 0; j < CHOICES; j++) begin
      repeated = 1'b0;
      for (int k = 0; k < j; k++) begin
        if (buffer_expert_q[8*k+3 +: 5] == buffer_expert_q[8*j+3 +: 5])
          repeated = 1'b1;
      end
      buffer_ranks = buffer_ranks + 4'(!repeated);
    end
  end

  // ----------------------------------------------------------------
  // Engine registers
  // ----------------------------------------------------------------

  // The rank bits are registered three times, so that the counter
  // select, the choice hits and the expert fields each carry a share of
  // their load.
  logic         move;
  logic         route_clk;
  logic [7:0]   expert_q [CHOICES];
  logic [4:0]   rank_copy_q [CHOICES];
  logic [4:0]   rank_hit_q [CHOICES];
  logic [15:0]  weight_q [CHOICES];
  logic [15:0]  token_q;
  logic         first_q;

  tdq_clock_gate u_route_gate (
    .clk     (clk),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (route_clk)
  );

  always_ff @(posedge route_clk) begin
    for (int j = 0; j < CHOICES; j++) begin
      expert_q[j]    <= buffer_expert_q[8*j +: 8];
      rank_copy_q[j] <= buffer_expert_q[8*j+3 +: 5];
      rank_hit_q[j]  <= buffer_expert_q[8*j+3 +: 5];
      weight_q[j]    <= buffer_weight_q[16*j +: 16];
    end
    token_q <= buffer_token_q;
    first_q <= buffer_first_q;
  end

  // ----------------------------------------------------------------
  // Engine state
  // ----------------------------------------------------------------

  // The engine counts the ranks still to serve. It moves the buffered
  // beat in at the edge that loads the last descriptor of its token, so
  // that tokens of one or two ranks leave one every two cycles.
  logic [3:0]         ranks_left_q;
  logic               start_q;
  logic [CHOICES-1:0] served_q;
  logic               desc_valid_q;
  logic               desc_last_q;
  logic               busy;
  logic               last;
  logic               out_free;
  logic               load;
  logic               desc_transfer;

  assign busy          = (ranks_left_q != '0);
  assign last          = (ranks_left_q == 4'd1);
  assign out_free      = !desc_valid_q | desc_ready;
  assign load          = busy & out_free;
  assign desc_transfer = desc_valid_q & desc_ready;
  assign pop           = load & last;
  assign retire        = desc_transfer & desc_last_q;

  // ----------------------------------------------------------------
  // Lowest remaining rank
  // ----------------------------------------------------------------

  // Choice j belongs to the current descriptor when it is unserved and
  // no other unserved choice has a lower rank. Comparing the eight
  // ranks pairwise keeps the path from the port registers short.
  logic [4:0]         rank_of [CHOICES];
  logic [2:0]         local_of [CHOICES];
  logic [CHOICES-1:0] hit;

  always_comb begin
    for (int j = 0; j < CHOICES; j++) begin
      rank_of[j]  = rank_hit_q[j];
      local_of[j] = expert_q[j][2:0];
    end
  end

  always_comb begin
    for (int j = 0; j < CHOICES; j++) begin
      hit[j] = !served_q[j];
      for (int k = 0; k < CHOICES; k++) begin
        if (k != j && !served_q[k] && rank_of[k] < rank_of[j])
          hit[j] = 1'b0;
      end
    end
  end

  // The one-hot rank that selects the counter is built from each rank's
  // own comparisons, in parallel with the choice hits, because the
  // counter read of the first descriptor is the longest path here.
  logic [RANKS-1:0] present;
  logic [RANKS-1:0] below;
  logic [RANKS-1:0] rank_onehot;
  logic [4:0]       rank;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      present[r] = 1'b0;
      below[r]   = 1'b0;
      for (int j = 0; j < CHOICES; j++) begin
        if (!served_q[j] && rank_copy_q[j] == 5'(r))
          present[r] = 1'b1;
        if (!served_q[j] && rank_copy_q[j] < 5'(r))
          below[r] = 1'b1;
      end
    end
    rank_onehot = present & ~below;
  end

  always_comb begin
    rank = '0;
    for (int j = 0; j < CHOICES; j++) begin
      if (hit[j])
        rank = rank | rank_of[j];
    end
  end

  // ----------------------------------------------------------------
  // Local experts and weights of the rank
  // ----------------------------------------------------------------

  // A repeated expert takes the weight of its highest choice. Repeats
  // share their rank and are served together, so the test for a later
  // repeat needs only the port registers.
  logic [CHOICES-1:0] repeated_later;
  logic [CHOICES-1:0] winner;
  logic [7:0]         experts;
  logic [127:0]       weights;

  always_comb begin
    for (int j = 0; j < CHOICES; j++) begin
      repeated_later[j] = 1'b0;
      for (int k = j + 1; k < CHOICES; k++) begin
        if (expert_q[k] == expert_q[j])
          repeated_later[j] = 1'b1;
      end
    end
  end

  assign winner = hit & ~repeated_later;

  always_comb begin
    experts = '0;
    weights = '0;
    for (int e = 0; e < 8; e++) begin
      for (int j = 0; j < CHOICES; j++) begin
        if (hit[j] && local_of[j] == 3'(e))
          experts[e] = 1'b1;
        if (winner[j] && local_of[j] == 3'(e))
          weights[16*e +: 16] = weights[16*e +: 16] | weight_q[j];
      end
    end
  end

  // ----------------------------------------------------------------
  // Rank counters
  // ----------------------------------------------------------------

  // A token that starts a batch reads every counter as zero, because it
  // holds each rank once. A counter is written an edge after its
  // descriptor from a copy of the slot, so one incrementer serves all
  // ranks. The next token's first load can follow the last load of the
  // one before it, a cycle before that counter is written, so each read
  // takes the pending write and clear into account.
  logic [15:0]      counter_q [RANKS];
  logic [15:0]      counter_now [RANKS];
  logic [15:0]      slot;
  logic             write_q;
  logic             clear_q;
  logic [RANKS-1:0] write_rank_q;
  logic [15:0]      write_slot_q;
  logic [15:0]      next_slot;

  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      if (write_q & write_rank_q[r])
        counter_now[r] = next_slot;
      else if (write_q & clear_q)
        counter_now[r] = '0;
      else
        counter_now[r] = counter_q[r];
    end
  end

  always_comb begin
    slot = '0;
    for (int r = 0; r < RANKS; r++) begin
      if (rank_onehot[r])
        slot = slot | counter_now[r];
    end
    if (first_q)
      slot = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      write_q <= load;
      clear_q <= load & start_q & first_q;
    end
  end

  always_ff @(posedge clk) begin
    write_rank_q <= rank_onehot;
    write_slot_q <= slot;
  end

  assign next_slot = write_slot_q + 1'b1;

  for (genvar r = 0; r < RANKS; r++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [15:0] count_q;

    assign counter_enable = !rst_n | (write_q & (clear_q | write_rank_q[r]));

    tdq_clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (counter_enable),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        count_q <= '0;
      else if (write_rank_q[r])
        count_q <= next_slot;
      else
        count_q <= '0;
    end

    assign counter_q[r] = count_q;
  end

  // ----------------------------------------------------------------
  // Engine control
  // ----------------------------------------------------------------

  // The move is decided a cycle ahead, from the queue's view of the
  // buffered token, and taken only if the engine is then free: idle, or
  // loading its last descriptor. The buffered token is the queue's head
  // once the engine's own token has left it, and the one after the head
  // until then.
  logic       take_q;
  logic       buffer_full_next;
  logic [3:0] ranks_left_next;
  logic       buffer_done;
  logic       take_next;
  logic       route_ready_next;

  assign move             = take_q & (!busy | pop);
  assign buffer_full_next = (buffer_full_q & !move) | route_transfer;
  assign ranks_left_next  = move ? buffer_ranks : ranks_left_q - 4'(load);
  assign buffer_done      = (ranks_left_next == '0) ? (pop ? next_done : head_done)
                                                    : ((ranks_left_next == 4'd1) & !move & next_done);
  assign take_next        = port_enable & buffer_full_next & buffer_done;
  assign route_ready_next = port_enable & !buffer_full_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranks_left_q  <= '0;
      take_q        <= 1'b0;
      buffer_full_q <= 1'b0;
      route_ready_q <= 1'b0;
      desc_valid_q  <= 1'b0;
    end else begin
      ranks_left_q  <= ranks_left_next;
      take_q        <= take_next;
      buffer_full_q <= buffer_full_next;
      route_ready_q <= route_ready_next;
      desc_valid_q  <= port_enable & (load | (desc_valid_q & !desc_ready));
    end
  end

  logic served_clk;

  tdq_clock_gate u_served_gate (
    .clk     (clk),
    .enable  (!rst_n | move | load),
    .scan_en (scan_en),
    .gclk    (served_clk)
  );

  always_ff @(posedge served_clk) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      served_q <= '1;
    end else if (move) begin
      start_q  <= 1'b1;
      served_q <= '0;
    end else begin
      start_q  <= 1'b0;
      served_q <= served_q | hit;
    end
  end

  assign route_ready     = route_ready_q;
  assign descriptor_sent = desc_transfer;

  // ----------------------------------------------------------------
  // Descriptor register
  // ----------------------------------------------------------------

  logic                        desc_clk;
  logic [15:0]                 desc_token_q;
  logic [4:0]                  desc_rank_q;
  logic [15:0]                 desc_slot_q;
  logic [SLOT_BITS-1:0]        desc_base_q;
  logic [BLOCK_INDEX_BITS-1:0] desc_count_q;
  logic [TOKEN_TAG_BITS-1:0]   desc_tag_q;
  logic [7:0]                  desc_experts_q;
  logic [127:0]                desc_weight_q;

  tdq_clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_token_q   <= token_q;
    desc_rank_q    <= rank;
    desc_slot_q    <= slot;
    desc_base_q    <= head_base;
    desc_count_q   <= head_count;
    desc_tag_q     <= head_tag;
    desc_experts_q <= experts;
    desc_weight_q  <= weights;
    desc_last_q    <= last;
  end

  assign desc_valid   = desc_valid_q;
  assign desc_token   = desc_token_q;
  assign desc_rank    = desc_rank_q;
  assign desc_slot    = desc_slot_q;
  assign desc_base    = desc_base_q;
  assign desc_count   = desc_count_q;
  assign desc_tag     = desc_tag_q;
  assign desc_experts = desc_experts_q;
  assign desc_weight  = desc_weight_q;
  assign desc_last    = desc_last_q;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Reset may be unknown in the first cycles of a four-state run, so the
  // checks are off until it is a clean one.
  route_into_free_buffer: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(route_transfer && buffer_full_q)
  );

  move_from_full_buffer: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(move && !buffer_full_q)
  );

  // The rank count agrees with the served mask at every load.
  last_matches_mask: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !load || (last == ((served_q | hit) == '1))
  );

endmodule
