// ------------------------------------------------------------------
// tdq_dispatch.sv
// Dispatch port, slot allocation and slice beats
// ------------------------------------------------------------------

module tdq_dispatch
  import tdq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        port_enable,

  input  logic                        disp_valid,
  output logic                        disp_ready,
  input  logic [LANES*16-1:0]         disp_data,
  input  logic                        disp_last,

  input  logic                        dispatch_hold,
  input  logic                        config_loaded,
  input  logic                        slice_hold,
  input  logic [SLOT_BITS:0]          stored_slots,
  input  logic [7:0]                  stored_tokens,
  input  logic [PENDING_BITS-1:0]     pending_tokens,
  input  logic [SLOT_BITS-1:0]        alloc_slot,

  output logic                        block_alloc,
  output logic                        block_done,
  output logic [2:0]                  block_owner,
  output logic                        token_start,
  output logic                        token_end,
  output logic [TOKEN_TAG_BITS-1:0]   token_tag,
  output logic [BLOCK_INDEX_BITS-1:0] token_count,
  output logic                        dispatch_idle,

  output logic                        slice_valid,
  output logic                        slice_beat,
  output logic [SLOT_BITS-1:0]        slice_slot,
  output logic [TAG_BITS-1:0]         slice_tag,
  output logic [LANES*16-1:0]         slice_data
);

  localparam int SLICE_BITS = SLICE_LANES * 16;

  // ----------------------------------------------------------------
  // Beat state
  // ----------------------------------------------------------------

  logic                        ready_q;
  logic                        first_q;
  logic                        beat_q;
  logic [BLOCK_INDEX_BITS-1:0] block_q;
  logic [TOKEN_TAG_BITS-1:0]   tag_q;
  logic [SLOT_BITS-1:0]        block_slot_q;
  logic                        hold_request_q;
  logic                        loaded_q;
  logic                        slice_hold_q;

  logic transfer;
  logic token_last;

  assign transfer   = disp_valid & ready_q;
  assign token_last = disp_last | (block_q == BLOCK_INDEX_BITS'(63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      beat_q  <= 1'b0;
      block_q <= '0;
      tag_q   <= '0;
    end else if (transfer) begin
      if (!beat_q) begin
        first_q <= 1'b0;
        beat_q  <= 1'b1;
      end else if (token_last) begin
        first_q <= 1'b1;
        beat_q  <= 1'b0;
        block_q <= '0;
        tag_q   <= tag_q + 1'b1;
      end else begin
        beat_q  <= 1'b0;
        block_q <= block_q + 1'b1;
      end
    end
  end

  logic slot_clk;

  tdq_clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (transfer & !beat_q),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    block_slot_q <= alloc_slot;
  end

  // ----------------------------------------------------------------
  // Ready for the next beat
  // ----------------------------------------------------------------

  // The hold inputs and the configuration flag come from far registers,
  // so they are captured before use. A token's first beat waits until
  // CTRL has reached the core since its reset, so that a dispatch_hold
  // set by software survives a reset of the core alone. The rev-B hold
  // closes the port on the second edge after the slice raises it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_request_q <= 1'b0;
      loaded_q       <= 1'b0;
      slice_hold_q   <= 1'b0;
    end else begin
      hold_request_q <= dispatch_hold;
      loaded_q       <= config_loaded;
      slice_hold_q   <= slice_hold;
    end
  end

  logic next_first;
  logic next_beat1;
  logic slot_free;
  logic token_space;
  logic ready_next;

  assign next_first  = transfer ? (beat_q & token_last) : first_q;
  assign next_beat1  = transfer ? !beat_q : beat_q;
  assign slot_free   = stored_slots < (SLOT_BITS+1)'(SLOTS);
  assign token_space = (stored_tokens < 8'(MAX_STORED_TOKENS))
                     & (pending_tokens < PENDING_BITS'(PENDING_TOKENS))
                     & !hold_request_q
                     & loaded_q;
  assign ready_next  = port_enable
                     & !slice_hold_q
                     & (next_beat1 | (slot_free & (!next_first | token_space)));

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign disp_ready = ready_q;

  // ----------------------------------------------------------------
  // Events for the store and the token queue
  // ----------------------------------------------------------------

  assign block_alloc   = transfer & !beat_q;
  assign block_done    = transfer & beat_q;
  assign block_owner   = block_slot_q[2:0];
  assign token_start   = transfer & first_q;
  assign token_end     = transfer & beat_q & token_last;
  assign token_tag     = tag_q;
  assign token_count   = block_q;
  assign dispatch_idle = first_q;

  // ----------------------------------------------------------------
  // Slice beat control
  // ----------------------------------------------------------------

  logic                 slice_valid_q;
  logic                 slice_beat_q;
  logic [SLOT_BITS-1:0] slice_slot_q;
  logic [TAG_BITS-1:0]  slice_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_valid_q <= 1'b0;
    else
      slice_valid_q <= transfer;
  end

  always_ff @(posedge clk) begin
    slice_beat_q <= beat_q;
    slice_slot_q <= beat_q ? block_slot_q : alloc_slot;
    slice_tag_q  <= {tag_q, block_q};
  end

  assign slice_valid = slice_valid_q;
  assign slice_beat  = slice_beat_q;
  assign slice_slot  = slice_slot_q;
  assign slice_tag   = slice_tag_q;

  // ----------------------------------------------------------------
  // Data port registers, one group under each slice
  // ----------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    logic                  lane_clk;
    logic [SLICE_BITS-1:0] lane_q;

    tdq_clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (disp_valid),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= disp_data[s*SLICE_BITS +: SLICE_BITS];
    end

    assign slice_data[s*SLICE_BITS +: SLICE_BITS] = lane_q;
  end

endmodule
