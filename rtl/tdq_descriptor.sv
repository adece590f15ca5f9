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
  output logic                        descriptor_sent
);

  localparam int RANKS   = 32;
  localparam int CHOICES = 8;

  // ----------------------------------------------------------------
  // Routing port registers
  // ----------------------------------------------------------------

  // The rank bits are registered three times, so that the counter
  // select, the choice hits and the expert fields each carry a share of
  // their load.
  logic         route_ready_q;
  logic         route_transfer;
  logic         route_clk;
  logic [7:0]   expert_q [CHOICES];
  logic [4:0]   rank_copy_q [CHOICES];
  logic [4:0]   rank_hit_q [CHOICES];
  logic [15:0]  weight_q [CHOICES];
  logic [15:0]  token_q;
  logic         first_q;

  assign route_transfer = route_valid & route_ready_q;

  tdq_clock_gate u_route_gate (
    .clk     (clk),
    .enable  (route_transfer),
    .scan_en (scan_en),
    .gclk    (route_clk)
  );

  always_ff @(posedge route_clk) begin
    for (int j = 0; j < CHOICES; j++) begin
      expert_q[j]    <= route_expert[8*j +: 8];
      rank_copy_q[j] <= route_expert[8*j+3 +: 5];
      rank_hit_q[j]  <= route_expert[8*j+3 +: 5];
      weight_q[j]    <= route_weight[16*j +: 16];
    end
    token_q <= route_token;
    first_q <= route_first;
  end

  // ----------------------------------------------------------------
  // Engine state
  // ----------------------------------------------------------------

  logic               busy_q;
  logic               start_q;
  logic [CHOICES-1:0] served_q;
  logic               desc_valid_q;
  logic               desc_last_q;
  logic               out_free;
  logic               load;
  logic               desc_transfer;

  assign out_free      = !desc_valid_q | desc_ready;
  assign load          = busy_q & (served_q != '1) & out_free;
  assign desc_transfer = desc_valid_q & desc_ready;
  assign pop           = desc_transfer & desc_last_q;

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
  logic             last;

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

  assign last = (served_q | hit) == '1;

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
  // ranks. The next token reads the counters two edges after the last
  // load at the earliest, so it always sees the new value.
  logic [15:0]      counter_q [RANKS];
  logic [15:0]      slot;
  logic             write_q;
  logic             clear_q;
  logic [RANKS-1:0] write_rank_q;
  logic [15:0]      write_slot_q;
  logic [15:0]      next_slot;

  always_comb begin
    slot = '0;
    for (int r = 0; r < RANKS; r++) begin
      if (rank_onehot[r])
        slot = slot | counter_q[r];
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

  logic busy_next;
  logic route_ready_next;

  assign busy_next        = route_transfer | (busy_q & !pop);
  assign route_ready_next = port_enable
                          & !busy_next
                          & (pop ? next_done : head_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      route_ready_q <= 1'b0;
      desc_valid_q  <= 1'b0;
    end else begin
      busy_q        <= busy_next;
      route_ready_q <= route_ready_next;
      desc_valid_q  <= port_enable & (load | (desc_valid_q & !desc_ready));
    end
  end

  logic served_clk;

  tdq_clock_gate u_served_gate (
    .clk     (clk),
    .enable  (!rst_n | route_transfer | load),
    .scan_en (scan_en),
    .gclk    (served_clk)
  );

  always_ff @(posedge served_clk) begin
    if (!rst_n) begin
      start_q  <= 1'b0;
      served_q <= '1;
    end else if (route_transfer) begin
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
  route_while_idle: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(route_transfer && busy_q)
  );

endmodule
