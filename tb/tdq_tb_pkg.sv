// ------------------------------------------------------------------
// tdq_tb_pkg.sv
// Shared testbench state, scoreboard tables and stimulus
// ------------------------------------------------------------------

package tdq_tb_pkg;

  import tdq_tb_formats::*;

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  // Edge number of a clk edge, as read by every monitor at that edge.
  // At a falling edge it is the number of the next rising edge.
  longint cycle       = 0;
  int     error_count = 0;

  // Raised when the core reset has cleared the design. Agents drop
  // their local state when they see it change.
  int     core_epoch  = 0;

  // Set from the fall of rst_n to its rise. Only the core reset may take
  // a valid of the design down without a transfer.
  bit     core_reset_low = 1;

  // The design starts from any state, so no output is judged before
  // the first reset has closed the ports.
  bit     judging        = 0;

  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL at clk edge %0d: %s", cycle, text);
    $error("%s", text);
    if (error_count >= 10)
      $finish;
  endfunction

  // ----------------------------------------------------------------
  // Knobs
  // ----------------------------------------------------------------

  int disp_gap_pct         = 0;
  int disp_stop_block      = -1;
  int ni_token_limit       = 32'h7FFF_FFFF;
  int route_late_max       = 0;
  int desc_ready_pct       = 100;
  bit desc_stall           = 0;
  int ni_port_policy       = 0;
  int ni_split_pct         = 0;
  int ni_delay_max         = 0;
  bit ni_same_cycle        = 0;
  int egr_ready_pct [2]    = '{100, 100};
  bit egr_stall     [2]    = '{0, 0};
  int comb_gap_pct         = 0;
  int comb_out_ready_pct   = 100;
  bit comb_out_stall       = 0;

  // descriptors of these tokens wait in the network interface
  int ni_park_first        = 0;
  int ni_park_last         = -1;

  localparam int PORT_ALTERNATE = 0;
  localparam int PORT_RANDOM    = 1;
  localparam int PORT_REVERSED  = 2;

  // ----------------------------------------------------------------
  // Token plans
  // ----------------------------------------------------------------

  localparam int DATA_RANDOM = 0;
  localparam int DATA_WIDE   = 1;
  localparam int DATA_CORNER = 2;
  localparam int DATA_LIGHT  = 3;
  localparam int DATA_GAP    = 4;

  typedef struct {
    int           blocks;
    int           data_mode;
    logic [63:0]  experts;
    logic [127:0] weights;
    logic [15:0]  id;
    logic         first;
    bit           mark_last;
    bit           noise_last;
    int           port_policy;
  } token_spec_t;

  token_spec_t dispatch_plan [$];
  token_spec_t route_plan    [$];

  // ----------------------------------------------------------------
  // Token and slot tables
  // ----------------------------------------------------------------

  typedef struct {
    int          index;
    logic [6:0]  tag;
    int          blocks;
    logic [8:0]  base;
    token_spec_t spec;
    longint      last_edge;
    int          descriptors_seen;
    int          descriptors_planned;
    int          requests_planned;
    int          requests_total;
    int          requests_accepted;
  } token_t;

  token_t        tokens [int];
  int            token_count;
  longint        first_edge_log [int];

  logic [1023:0] slot_data      [512];
  logic [7:0]    slot_scale     [512];
  logic [12:0]   slot_tag       [512];
  int            slot_owner     [512];
  longint        slot_free_edge [512];
  int            ring_head;

  // Occupancy as the ports show it. A count that fell at the current
  // edge still holds at that edge, because every ready is registered.
  int     stored_tokens;
  longint stored_drop_edge;
  int     stored_drop_count;
  int     pending_tokens;
  longint pending_drop_edge;
  int     pending_drop_count;

  // checked transfers over the whole run
  int unsigned total_tokens         = 0;
  int unsigned total_descriptors    = 0;
  int unsigned total_egress_beats   = 0;
  int unsigned total_combine_blocks = 0;

  // register counters since the core reset
  int unsigned count_tokens;
  int unsigned count_slots;
  int unsigned count_blocks;
  int unsigned count_descriptors;
  int unsigned count_releases;
  int unsigned count_combined;

  // ----------------------------------------------------------------
  // Descriptors and egress
  // ----------------------------------------------------------------

  typedef struct {
    int           token;
    logic [15:0]  id;
    logic [4:0]   rank;
    logic [15:0]  slot;
    logic [8:0]   base;
    logic [5:0]   count;
    logic [6:0]   tag;
    logic [7:0]   experts;
    logic [127:0] weight;
    logic         last;
  } descriptor_t;

  logic [15:0] rank_counter [32];
  int          routes_done;
  int          routes_expanded;
  descriptor_t expected_descriptors [$];
  descriptor_t ni_inbox             [$];
  int          latency_max;
  int          latency_count;

  typedef struct {
    int         id;
    int         token;
    int         port;
    logic [8:0] base;
    logic [5:0] count;
    bit         is_release;
    longint     ready_edge;
    longint     accept_edge;
  } request_t;

  typedef struct {
    int         request;
    logic [8:0] slot;
    bit         beat;
    bit         last;
  } beat_t;

  request_t ni_issue         [2][$];
  request_t ni_outstanding   [2][$];
  beat_t    egress_expected  [2][$];
  request_t pending_releases [$];
  int       request_serial;
  int       same_cycle_releases;

  // ----------------------------------------------------------------
  // Combine
  // ----------------------------------------------------------------

  localparam int COMBINE_RANDOM  = 0;
  localparam int COMBINE_SPECIAL = 1;
  localparam int COMBINE_CANCEL  = 2;
  localparam int COMBINE_GAP     = 3;
  localparam int COMBINE_TIE     = 4;

  typedef struct {
    int contributions;
    int mode;
  } combine_block_t;

  typedef struct {
    logic [1023:0] data;
    logic          last;
  } combine_beat_t;

  combine_block_t combine_plan     [$];
  combine_beat_t  combine_expected [$];
  int             combine_beats_taken;
  longint         combine_first_edge;
  longint         combine_last_edge;

  function automatic void plan_combine(int contributions, int mode);
    combine_block_t block;
    block.contributions = contributions;
    block.mode          = mode;
    combine_plan.push_back(block);
  endfunction

  // ----------------------------------------------------------------
  // Core reset of the bench view
  // ----------------------------------------------------------------

  function automatic void clear_core_state();
    core_epoch++;
    dispatch_plan.delete();
    route_plan.delete();
    tokens.delete();
    token_count = 0;
    first_edge_log.delete();
    for (int s = 0; s < 512; s++) begin
      slot_owner[s]     = -1;
      slot_free_edge[s] = -1;
    end
    ring_head          = 0;
    stored_tokens      = 0;
    stored_drop_edge   = -1;
    stored_drop_count  = 0;
    pending_tokens     = 0;
    pending_drop_edge  = -1;
    pending_drop_count = 0;
    count_tokens       = 0;
    count_slots        = 0;
    count_blocks       = 0;
    count_descriptors  = 0;
    count_releases     = 0;
    count_combined     = 0;
    for (int r = 0; r < 32; r++)
      rank_counter[r] = 16'h0;
    routes_done     = 0;
    routes_expanded = 0;
    expected_descriptors.delete();
    ni_inbox.delete();
    for (int p = 0; p < 2; p++) begin
      ni_issue[p].delete();
      ni_outstanding[p].delete();
      egress_expected[p].delete();
    end
    pending_releases.delete();
    combine_plan.delete();
    combine_expected.delete();
    combine_first_edge = -1;
  endfunction

  function automatic int stored_at(longint at_edge);
    return stored_tokens + ((stored_drop_edge == at_edge) ? stored_drop_count : 0);
  endfunction

  function automatic int pending_at(longint at_edge);
    return pending_tokens + ((pending_drop_edge == at_edge) ? pending_drop_count : 0);
  endfunction

  function automatic void drop_stored(longint at_edge);
    if (stored_drop_edge != at_edge) begin
      stored_drop_edge  = at_edge;
      stored_drop_count = 0;
    end
    stored_drop_count++;
    stored_tokens--;
  endfunction

  function automatic void drop_pending(longint at_edge);
    if (pending_drop_edge != at_edge) begin
      pending_drop_edge  = at_edge;
      pending_drop_count = 0;
    end
    pending_drop_count++;
    pending_tokens--;
  endfunction

  bit dispatch_active = 0;
  bit combine_active  = 0;

  // Nothing planned, in flight or owed on dispatch and combine
  function automatic bit core_quiet();
    return tokens.num() == 0 && dispatch_plan.size() == 0 && !dispatch_active &&
           combine_plan.size() == 0 && combine_expected.size() == 0 && !combine_active;
  endfunction

  // ----------------------------------------------------------------
  // Random values
  // ----------------------------------------------------------------

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [15:0] random_bf16(int center, int spread);
    logic [7:0] exponent;
    exponent = 8'(random_range(center - spread, center + spread));
    return {1'($urandom), exponent, 7'($urandom)};
  endfunction

  // ----------------------------------------------------------------
  // Block data
  // ----------------------------------------------------------------

  function automatic logic [2047:0] random_block(int mode);
    logic [2047:0] block;
    int            center;
    int            scenario;
    int            top;
    int            position;
    logic [15:0]   value;

    case (mode)
      DATA_LIGHT: begin
        value = random_bf16(125, 2);
        for (int i = 0; i < 128; i++)
          block[16*i +: 16] = value ^ 16'(i);
      end
      DATA_WIDE: begin
        for (int i = 0; i < 128; i++) begin
          block[16*i +: 16] = 16'($urandom);
          if (block[16*i+7 +: 8] == 8'hFF && !chance(2))
            block[16*i+7 +: 8] = 8'($urandom % 255);
        end
      end
      DATA_CORNER: begin
        scenario = random_range(0, 13);
        top      = random_range(20, 240);
        for (int i = 0; i < 128; i++)
          block[16*i +: 16] = random_bf16(top - 4, 3);
        position = random_range(0, 127);
        block[16*position +: 16] = {1'($urandom), 8'(top), 7'($urandom)};
        case (scenario)
          0: begin
            for (int i = 0; i < 128; i++)
              block[16*i +: 16] = {1'($urandom), 15'h0};
          end
          1: begin
            for (int i = 0; i < 128; i++)
              block[16*i +: 16] = {1'($urandom), 8'h00, chance(50) ? 7'($urandom) : 7'h00};
          end
          2: begin
            for (int i = 0; i < 128; i++)
              block[16*i +: 16] = {1'($urandom), 8'(random_range(0, 7)), 7'($urandom)};
          end
          3: begin
            block[16*random_range(0, 127) +: 16] = {1'($urandom), 8'hFF, 7'h00};
          end
          4: begin
            block[16*random_range(0, 127) +: 16] = {1'($urandom), 8'hFF, 7'(random_range(1, 127))};
          end
          5: begin
            for (int i = 0; i < 128; i++)
              if (i != position)
                block[16*i +: 16] = {1'($urandom), 8'(top - random_range(0, 7)), 3'($urandom), 4'b1000};
          end
          6: begin
            for (int i = 0; i < 16; i++)
              block[16*random_range(0, 127) +: 16] = {1'($urandom), 8'(top), 7'(random_range(7'h60, 7'h7F))};
            block[16*position +: 16] = {1'($urandom), 8'(top), 7'(random_range(7'h68, 7'h7F))};
          end
          7: begin
            for (int i = 0; i < 128; i++)
              if (i != position)
                block[16*i +: 16] = {1'($urandom), 8'(top - random_range(14, 18)),
                                     chance(50) ? 7'($urandom) : {2'($urandom), 5'b10000}};
          end
          8: begin
            for (int i = 0; i < 128; i++)
              if (i != position)
                block[16*i +: 16] = {1'($urandom), 8'(top - random_range(17, 20)),
                                     chance(50) ? 7'h00 : 7'($urandom)};
          end
          9: begin
            for (int i = 0; i < 128; i++)
              if (i != position)
                block[16*i +: 16] = {1'($urandom), 8'(top - 15), 7'(random_range(7'h70, 7'h7F))};
            block[16*position +: 16] = {1'($urandom), 8'(top), 7'h7F};
          end
          10: begin
            for (int i = 0; i < 128; i++)
              block[16*i +: 16] = {1'($urandom), 8'hFF, chance(30) ? 7'($urandom) : 7'h00};
          end
          11: begin
            for (int i = 0; i < 128; i++)
              block[16*i +: 16] = 16'($urandom);
          end
          12: begin
            for (int i = 0; i < 128; i++)
              block[16*i +: 16] = {1'($urandom), 8'(random_range(240, 254)), 7'($urandom)};
            block[16*position +: 16] = {1'($urandom), 8'hFE, 7'h7F};
          end
          default: begin
            for (int i = 0; i < 128; i++)
              block[16*i +: 16] = {1'($urandom), 8'(random_range(8, 9)), 7'($urandom)};
          end
        endcase
      end
      DATA_GAP: begin
        top = random_range(30, 254);
        for (int i = 0; i < 128; i++)
          block[16*i +: 16] = {1'($urandom), 8'(random_range(1, top)), 7'($urandom)};
        block[16*random_range(0, 127) +: 16] = {1'($urandom), 8'(top), 7'($urandom)};
      end
      default: begin
        center = random_range(110, 140);
        for (int i = 0; i < 128; i++)
          block[16*i +: 16] = chance(2) ? 16'h0 : random_bf16(center, 6);
      end
    endcase
    return block;
  endfunction

  // ----------------------------------------------------------------
  // Routing
  // ----------------------------------------------------------------

  function automatic token_spec_t make_token(int blocks, int ranks, int data_mode);
    token_spec_t spec;
    int          chosen [$];
    int          rank;
    int          candidate;
    bit          taken;

    while (chosen.size() < ranks) begin
      candidate = random_range(0, 31);
      taken     = 0;
      foreach (chosen[k])
        if (chosen[k] == candidate)
          taken = 1;
      if (!taken)
        chosen.push_back(candidate);
    end

    for (int j = 0; j < 8; j++) begin
      rank = (j < ranks) ? chosen[j] : chosen[random_range(0, ranks - 1)];
      spec.experts[8*j +: 8]  = {5'(rank), 3'($urandom)};
      spec.weights[16*j +: 16] = chance(5) ? 16'h0 : {1'($urandom), 8'(random_range(118, 127)), 7'($urandom)};
    end

    spec.blocks      = blocks;
    spec.data_mode   = data_mode;
    spec.id          = 16'($urandom);
    spec.first       = 1'b0;
    spec.mark_last   = 1;
    spec.noise_last  = 0;
    spec.port_policy = -1;
    return spec;
  endfunction

  function automatic void plan_token(token_spec_t spec);
    dispatch_plan.push_back(spec);
    route_plan.push_back(spec);
  endfunction

  function automatic logic [31:0] rank_mask(logic [63:0] experts);
    logic [31:0] mask;
    mask = 32'h0;
    for (int j = 0; j < 8; j++)
      mask[experts[8*j+3 +: 5]] = 1'b1;
    return mask;
  endfunction

  function automatic int ones(logic [31:0] mask);
    int total;
    total = 0;
    for (int r = 0; r < 32; r++)
      total += int'(mask[r]);
    return total;
  endfunction

endpackage
