// ------------------------------------------------------------------
// sumbing_tdq.sv
// MoE token dispatch quantizer and combine engine
// ------------------------------------------------------------------

module sumbing_tdq
  import tdq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,
  input  logic [4:0]    scan_in,
  output logic [4:0]    scan_out,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          disp_valid,
  output logic          disp_ready,
  input  logic [1023:0] disp_data,
  input  logic          disp_last,

  input  logic          route_valid,
  output logic          route_ready,
  input  logic [63:0]   route_expert,
  input  logic [127:0]  route_weight,
  input  logic [15:0]   route_token,
  input  logic          route_first,

  output logic          desc_valid,
  input  logic          desc_ready,
  output logic [15:0]   desc_token,
  output logic [4:0]    desc_rank,
  output logic [15:0]   desc_slot,
  output logic [8:0]    desc_base,
  output logic [5:0]    desc_count,
  output logic [6:0]    desc_tag,
  output logic [7:0]    desc_experts,
  output logic [127:0]  desc_weight,
  output logic          desc_last,

  input  logic          egr0_req_valid,
  output logic          egr0_req_ready,
  input  logic [8:0]    egr0_req_slot,
  input  logic [5:0]    egr0_req_count,
  input  logic          egr0_req_release,
  input  logic          egr1_req_valid,
  output logic          egr1_req_ready,
  input  logic [8:0]    egr1_req_slot,
  input  logic [5:0]    egr1_req_count,
  input  logic          egr1_req_release,

  output logic          egr0_valid,
  input  logic          egr0_ready,
  output logic [511:0]  egr0_data,
  output logic [7:0]    egr0_scale,
  output logic [12:0]   egr0_tag,
  output logic          egr0_last,
  output logic          egr1_valid,
  input  logic          egr1_ready,
  output logic [511:0]  egr1_data,
  output logic [7:0]    egr1_scale,
  output logic [12:0]   egr1_tag,
  output logic          egr1_last,

  input  logic          comb_in_valid,
  output logic          comb_in_ready,
  input  logic [511:0]  comb_in_data,
  input  logic [7:0]    comb_in_scale,
  input  logic [15:0]   comb_in_weight,
  input  logic          comb_in_last,

  output logic          comb_out_valid,
  input  logic          comb_out_ready,
  output logic [1023:0] comb_out_data,
  output logic          comb_out_last
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  logic port_enable;
  logic core_reset_n;
  logic slice_reset_n;

  tdq_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_enable   (port_enable),
    .core_reset_n  (core_reset_n),
    .slice_reset_n (slice_reset_n)
  );

  // ----------------------------------------------------------------
  // Port gating
  // ----------------------------------------------------------------

  // Every ready and valid leaves a unit register that already takes
  // the port enable at its input. Gating the pin as well closes the
  // ports on the edge that lowers the port enable, one edge before the
  // registers follow. In that one cycle a unit may count a transfer
  // that its port did not show, which the core reset at the next edge
  // clears.
  logic disp_ready_reg;
  logic route_ready_reg;
  logic egr0_req_ready_reg;
  logic egr1_req_ready_reg;
  logic comb_in_ready_reg;
  logic desc_valid_reg;
  logic egr0_valid_reg;
  logic egr1_valid_reg;
  logic comb_out_valid_reg;
  logic desc_last_reg;
  logic egr0_last_reg;
  logic egr1_last_reg;
  logic comb_out_last_reg;

  assign disp_ready     = disp_ready_reg & port_enable;
  assign route_ready    = route_ready_reg & port_enable;
  assign egr0_req_ready = egr0_req_ready_reg & port_enable;
  assign egr1_req_ready = egr1_req_ready_reg & port_enable;
  assign comb_in_ready  = comb_in_ready_reg & port_enable;
  assign desc_valid     = desc_valid_reg & port_enable;
  assign egr0_valid     = egr0_valid_reg & port_enable;
  assign egr1_valid     = egr1_valid_reg & port_enable;
  assign comb_out_valid = comb_out_valid_reg & port_enable;

  // The last flags come from data registers without reset, so they are
  // qualified by valid and never show an unknown value at the pins.
  assign desc_last      = desc_last_reg & desc_valid;
  assign egr0_last      = egr0_last_reg & egr0_valid;
  assign egr1_last      = egr1_last_reg & egr1_valid;
  assign comb_out_last  = comb_out_last_reg & comb_out_valid;

  // ----------------------------------------------------------------
  // Slice signals
  // ----------------------------------------------------------------

  logic                         slice_disp_valid;
  logic                         slice_disp_beat;
  logic [SLOT_BITS-1:0]         slice_disp_slot;
  logic [TAG_BITS-1:0]          slice_disp_tag;
  logic [1023:0]                slice_disp_data;
  logic [SLICES-1:0]            slice_exp_valid;
  logic [SLICES*8-1:0]          slice_exp_max;
  logic                         slice_scale_valid;
  logic [7:0]                   slice_scale_value;
  logic [SLICES-1:0]            slice_commit;
  logic                         cmd0_valid;
  logic [SLOT_BITS-1:0]         cmd0_slot;
  logic                         cmd0_beat;
  logic                         cmd0_last;
  logic                         cmd0_release;
  logic                         cmd1_valid;
  logic [SLOT_BITS-1:0]         cmd1_slot;
  logic                         cmd1_beat;
  logic                         cmd1_last;
  logic                         cmd1_release;
  logic                         cmd_store_high;
  logic [SLICES-1:0]            slice_egr0_push;
  logic                         slice_egr0_pop;
  logic [511:0]                 slice_egr0_data;
  logic [SLICES*ENTRY_BITS-1:0] slice_egr0_entry;
  logic [SLICES-1:0]            slice_egr1_push;
  logic                         slice_egr1_pop;
  logic [511:0]                 slice_egr1_data;
  logic [SLICES*ENTRY_BITS-1:0] slice_egr1_entry;
  logic [SLICES-1:0]            slice_hold;
  logic                         slice_comb_valid;
  logic                         slice_comb_beat;
  logic                         slice_comb_last;
  logic [511:0]                 slice_comb_data;
  logic [7:0]                   slice_comb_scale;
  logic [15:0]                  slice_comb_weight;
  logic [SLICES-1:0]            slice_comb_push;
  logic                         slice_comb_pop;
  logic [1023:0]                slice_comb_out_data;
  logic [3:0]                   slice_scan [SLICES];

  // ----------------------------------------------------------------
  // Dispatch
  // ----------------------------------------------------------------

  logic                        ctrl_dispatch_hold;
  logic                        ctrl_loaded;
  logic [SLOT_BITS:0]          stored_slots;
  logic [7:0]                  stored_tokens;
  logic [PENDING_BITS-1:0]     pending_tokens;
  logic [SLOT_BITS-1:0]        alloc_slot;
  logic                        block_alloc;
  logic                        block_done;
  logic [2:0]                  block_owner;
  logic                        token_start;
  logic                        token_end;
  logic [TOKEN_TAG_BITS-1:0]   token_tag;
  logic [BLOCK_INDEX_BITS-1:0] token_count;
  logic                        dispatch_idle;

  tdq_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready_reg),
    .disp_data      (disp_data),
    .disp_last      (disp_last),
    .dispatch_hold  (ctrl_dispatch_hold),
    .config_loaded  (ctrl_loaded),
    .slice_hold     (slice_hold[3]),
    .stored_slots   (stored_slots),
    .stored_tokens  (stored_tokens),
    .pending_tokens (pending_tokens),
    .alloc_slot     (alloc_slot),
    .block_alloc    (block_alloc),
    .block_done     (block_done),
    .block_owner    (block_owner),
    .token_start    (token_start),
    .token_end      (token_end),
    .token_tag      (token_tag),
    .token_count    (token_count),
    .dispatch_idle  (dispatch_idle),
    .slice_valid    (slice_disp_valid),
    .slice_beat     (slice_disp_beat),
    .slice_slot     (slice_disp_slot),
    .slice_tag      (slice_disp_tag),
    .slice_data     (slice_disp_data)
  );

  // ----------------------------------------------------------------
  // Exponent reduction
  // ----------------------------------------------------------------

  logic       scale_next_valid;
  logic [2:0] scale_next_owner;

  tdq_exp_reduce u_exp_reduce (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .block_done       (block_done),
    .block_owner      (block_owner),
    .exp_valid        (slice_exp_valid[3]),
    .exp_max          (slice_exp_max),
    .scale_valid      (slice_scale_valid),
    .scale_value      (slice_scale_value),
    .scale_next_valid (scale_next_valid),
    .scale_next_owner (scale_next_owner)
  );

  // ----------------------------------------------------------------
  // Store controller
  // ----------------------------------------------------------------

  logic                      store_high;
  logic                      store_empty;
  logic                      token_released;
  logic                      egr0_pop;
  logic                      egr1_pop;
  logic                      return0_valid;
  logic                      return0_release;
  logic [TOKEN_TAG_BITS-1:0] return0_tag;
  logic                      return1_valid;
  logic                      return1_release;
  logic [TOKEN_TAG_BITS-1:0] return1_tag;

  tdq_store_ctrl u_store_ctrl (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .block_alloc      (block_alloc),
    .token_start      (token_start),
    .token_end        (token_end),
    .token_end_tag    (token_tag),
    .token_end_count  (token_count),
    .alloc_slot       (alloc_slot),
    .stored_slots     (stored_slots),
    .stored_tokens    (stored_tokens),
    .store_high       (store_high),
    .store_empty      (store_empty),
    .token_released   (token_released),
    .egr0_req_valid   (egr0_req_valid),
    .egr0_req_ready   (egr0_req_ready_reg),
    .egr0_req_slot    (egr0_req_slot),
    .egr0_req_count   (egr0_req_count),
    .egr0_req_release (egr0_req_release),
    .egr1_req_valid   (egr1_req_valid),
    .egr1_req_ready   (egr1_req_ready_reg),
    .egr1_req_slot    (egr1_req_slot),
    .egr1_req_count   (egr1_req_count),
    .egr1_req_release (egr1_req_release),
    .scale_next_valid (scale_next_valid),
    .scale_next_owner (scale_next_owner),
    .credit0          (egr0_pop),
    .credit1          (egr1_pop),
    .return0_valid    (return0_valid),
    .return0_release  (return0_release),
    .return0_tag      (return0_tag),
    .return1_valid    (return1_valid),
    .return1_release  (return1_release),
    .return1_tag      (return1_tag),
    .cmd0_valid       (cmd0_valid),
    .cmd0_slot        (cmd0_slot),
    .cmd0_beat        (cmd0_beat),
    .cmd0_last        (cmd0_last),
    .cmd0_release     (cmd0_release),
    .cmd1_valid       (cmd1_valid),
    .cmd1_slot        (cmd1_slot),
    .cmd1_beat        (cmd1_beat),
    .cmd1_last        (cmd1_last),
    .cmd1_release     (cmd1_release),
    .cmd_store_high   (cmd_store_high)
  );

  // ----------------------------------------------------------------
  // Pending tokens and descriptors
  // ----------------------------------------------------------------

  logic [SLOT_BITS-1:0]        head_base;
  logic [BLOCK_INDEX_BITS-1:0] head_count;
  logic [TOKEN_TAG_BITS-1:0]   head_tag;
  logic                        head_done;
  logic                        next_done;
  logic                        token_pop;
  logic                        token_retire;
  logic                        descriptor_sent;

  tdq_token_queue u_token_queue (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .token_start    (token_start),
    .start_base     (alloc_slot),
    .start_tag      (token_tag),
    .token_end      (token_end),
    .end_count      (token_count),
    .commit         (slice_commit[3]),
    .pop            (token_pop),
    .retire         (token_retire),
    .head_base      (head_base),
    .head_count     (head_count),
    .head_tag       (head_tag),
    .head_done      (head_done),
    .next_done      (next_done),
    .pending_tokens (pending_tokens)
  );

  tdq_descriptor u_descriptor (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .route_valid     (route_valid),
    .route_ready     (route_ready_reg),
    .route_expert    (route_expert),
    .route_weight    (route_weight),
    .route_token     (route_token),
    .route_first     (route_first),
    .desc_valid      (desc_valid_reg),
    .desc_ready      (desc_ready),
    .desc_token      (desc_token),
    .desc_rank       (desc_rank),
    .desc_slot       (desc_slot),
    .desc_base       (desc_base),
    .desc_count      (desc_count),
    .desc_tag        (desc_tag),
    .desc_experts    (desc_experts),
    .desc_weight     (desc_weight),
    .desc_last       (desc_last_reg),
    .head_base       (head_base),
    .head_count      (head_count),
    .head_tag        (head_tag),
    .head_done       (head_done),
    .next_done       (next_done),
    .pop             (token_pop),
    .retire          (token_retire),
    .descriptor_sent (descriptor_sent)
  );

  // ----------------------------------------------------------------
  // Egress ports
  // ----------------------------------------------------------------

  tdq_egress_out u_egress_out0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .issue_valid    (cmd0_valid),
    .issue_last     (cmd0_last),
    .issue_release  (cmd0_release),
    .slice_push     (slice_egr0_push[3]),
    .slice_data     (slice_egr0_data),
    .slice_entry    (slice_egr0_entry),
    .slice_pop      (egr0_pop),
    .egr_valid      (egr0_valid_reg),
    .egr_ready      (egr0_ready),
    .egr_data       (egr0_data),
    .egr_scale      (egr0_scale),
    .egr_tag        (egr0_tag),
    .egr_last       (egr0_last_reg),
    .return_valid   (return0_valid),
    .return_release (return0_release),
    .return_tag     (return0_tag)
  );

  tdq_egress_out u_egress_out1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .issue_valid    (cmd1_valid),
    .issue_last     (cmd1_last),
    .issue_release  (cmd1_release),
    .slice_push     (slice_egr1_push[3]),
    .slice_data     (slice_egr1_data),
    .slice_entry    (slice_egr1_entry),
    .slice_pop      (egr1_pop),
    .egr_valid      (egr1_valid_reg),
    .egr_ready      (egr1_ready),
    .egr_data       (egr1_data),
    .egr_scale      (egr1_scale),
    .egr_tag        (egr1_tag),
    .egr_last       (egr1_last_reg),
    .return_valid   (return1_valid),
    .return_release (return1_release),
    .return_tag     (return1_tag)
  );

  assign slice_egr0_pop = egr0_pop;
  assign slice_egr1_pop = egr1_pop;

  // ----------------------------------------------------------------
  // Combine
  // ----------------------------------------------------------------

  logic block_combined;

  tdq_combine_dist u_combine_dist (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .comb_in_valid  (comb_in_valid),
    .comb_in_ready  (comb_in_ready_reg),
    .comb_in_data   (comb_in_data),
    .comb_in_scale  (comb_in_scale),
    .comb_in_weight (comb_in_weight),
    .comb_in_last   (comb_in_last),
    .comb_out_valid (comb_out_valid_reg),
    .comb_out_ready (comb_out_ready),
    .comb_out_data  (comb_out_data),
    .comb_out_last  (comb_out_last_reg),
    .slice_valid    (slice_comb_valid),
    .slice_beat     (slice_comb_beat),
    .slice_last     (slice_comb_last),
    .slice_data     (slice_comb_data),
    .slice_scale    (slice_comb_scale),
    .slice_weight   (slice_comb_weight),
    .slice_push     (slice_comb_push[3]),
    .slice_out_data (slice_comb_out_data),
    .slice_pop      (slice_comb_pop),
    .block_combined (block_combined)
  );

  // ----------------------------------------------------------------
  // Status and events for the registers
  // ----------------------------------------------------------------

  // The register block sits at the west end of the strip, so status
  // and event pulses leave from registers here.
  logic               status_store_high_q;
  logic               status_store_empty_q;
  logic               status_dispatch_idle_q;
  logic [PENDING_BITS-1:0] status_pending_q;
  logic [SLOT_BITS:0] status_slots_q;
  logic [4:0]         event_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_store_high_q    <= 1'b0;
      status_store_empty_q   <= 1'b1;
      status_dispatch_idle_q <= 1'b1;
      status_pending_q       <= '0;
      status_slots_q         <= '0;
      event_q                <= '0;
    end else begin
      status_store_high_q    <= store_high;
      status_store_empty_q   <= store_empty;
      status_dispatch_idle_q <= dispatch_idle;
      status_pending_q       <= pending_tokens;
      status_slots_q         <= stored_slots;
      event_q                <= {block_combined, token_released, descriptor_sent, block_done, token_start};
    end
  end

  tdq_ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .ctrl_dispatch_hold (ctrl_dispatch_hold),
    .ctrl_loaded        (ctrl_loaded),
    .store_high         (status_store_high_q),
    .store_empty        (status_store_empty_q),
    .dispatch_idle      (status_dispatch_idle_q),
    .pending_tokens     (status_pending_q),
    .stored_slots       (status_slots_q),
    .token_taken        (event_q[0]),
    .block_taken        (event_q[1]),
    .descriptor_sent    (event_q[2]),
    .token_released     (event_q[3]),
    .block_combined     (event_q[4])
  );

  // ----------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------

  // Chains 0 to 3 run through the slices in order. The top's own flops
  // and chain 4 are stitched in layout, so the outputs are tied here.
  assign scan_out = '0;

  tdq_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (slice_scan[0]),
    .slice_id       (3'd0),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[0*128 +: 128]),
    .exp_valid      (slice_exp_valid[0]),
    .exp_max        (slice_exp_max[0*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[0]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[0]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[0*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[0]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[0*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[0]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[0*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[0]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[0*128 +: 128])
  );

  tdq_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[0]),
    .scan_out       (slice_scan[1]),
    .slice_id       (3'd1),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[1*128 +: 128]),
    .exp_valid      (slice_exp_valid[1]),
    .exp_max        (slice_exp_max[1*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[1]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[1]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[1*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[1]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[1*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[1]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[1*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[1]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[1*128 +: 128])
  );

  tdq_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[1]),
    .scan_out       (slice_scan[2]),
    .slice_id       (3'd2),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[2*128 +: 128]),
    .exp_valid      (slice_exp_valid[2]),
    .exp_max        (slice_exp_max[2*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[2]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[2]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[2*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[2]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[2*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[2]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[2*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[2]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[2*128 +: 128])
  );

  tdq_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[2]),
    .scan_out       (slice_scan[3]),
    .slice_id       (3'd3),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[3*128 +: 128]),
    .exp_valid      (slice_exp_valid[3]),
    .exp_max        (slice_exp_max[3*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[3]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[3]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[3*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[3]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[3*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[3]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[3*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[3]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[3*128 +: 128])
  );

  tdq_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[3]),
    .scan_out       (slice_scan[4]),
    .slice_id       (3'd4),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[4*128 +: 128]),
    .exp_valid      (slice_exp_valid[4]),
    .exp_max        (slice_exp_max[4*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[4]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[4]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[4*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[4*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[4]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[4*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[4*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[4]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[4*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[4]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[4*128 +: 128])
  );

  tdq_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[4]),
    .scan_out       (slice_scan[5]),
    .slice_id       (3'd5),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[5*128 +: 128]),
    .exp_valid      (slice_exp_valid[5]),
    .exp_max        (slice_exp_max[5*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[5]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[5]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[5*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[5*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[5]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[5*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[5*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[5]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[5*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[5]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[5*128 +: 128])
  );

  tdq_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[5]),
    .scan_out       (slice_scan[6]),
    .slice_id       (3'd6),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[6*128 +: 128]),
    .exp_valid      (slice_exp_valid[6]),
    .exp_max        (slice_exp_max[6*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[6]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[6]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[6*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[6*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[6]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[6*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[6*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[6]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[6*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[6]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[6*128 +: 128])
  );

  tdq_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (slice_scan[6]),
    .scan_out       (slice_scan[7]),
    .slice_id       (3'd7),
    .disp_valid     (slice_disp_valid),
    .disp_beat      (slice_disp_beat),
    .disp_slot      (slice_disp_slot),
    .disp_tag       (slice_disp_tag),
    .disp_data      (slice_disp_data[7*128 +: 128]),
    .exp_valid      (slice_exp_valid[7]),
    .exp_max        (slice_exp_max[7*8 +: 8]),
    .scale_valid    (slice_scale_valid),
    .scale_value    (slice_scale_value),
    .commit         (slice_commit[7]),
    .cmd0_valid     (cmd0_valid),
    .cmd0_slot      (cmd0_slot),
    .cmd0_beat      (cmd0_beat),
    .cmd1_valid     (cmd1_valid),
    .cmd1_slot      (cmd1_slot),
    .cmd1_beat      (cmd1_beat),
    .cmd_store_high (cmd_store_high),
    .egr0_push      (slice_egr0_push[7]),
    .egr0_pop       (slice_egr0_pop),
    .egr0_data      (slice_egr0_data[7*64 +: 64]),
    .egr0_entry     (slice_egr0_entry[7*ENTRY_BITS +: ENTRY_BITS]),
    .egr1_push      (slice_egr1_push[7]),
    .egr1_pop       (slice_egr1_pop),
    .egr1_data      (slice_egr1_data[7*64 +: 64]),
    .egr1_entry     (slice_egr1_entry[7*ENTRY_BITS +: ENTRY_BITS]),
    .hold           (slice_hold[7]),
    .comb_valid     (slice_comb_valid),
    .comb_beat      (slice_comb_beat),
    .comb_last      (slice_comb_last),
    .comb_data      (slice_comb_data[7*64 +: 64]),
    .comb_scale     (slice_comb_scale),
    .comb_weight    (slice_comb_weight),
    .comb_push      (slice_comb_push[7]),
    .comb_pop       (slice_comb_pop),
    .comb_out_data  (slice_comb_out_data[7*128 +: 128])
  );

endmodule
