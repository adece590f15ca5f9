// ------------------------------------------------------------------
// tdq_combine_dist.sv
// Combine port, slice distribution and output stage
// ------------------------------------------------------------------

module tdq_combine_dist
  import tdq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                port_enable,

  input  logic                comb_in_valid,
  output logic                comb_in_ready,
  input  logic [LANES*8-1:0]  comb_in_data,
  input  logic [7:0]          comb_in_scale,
  input  logic [15:0]         comb_in_weight,
  input  logic                comb_in_last,

  output logic                comb_out_valid,
  input  logic                comb_out_ready,
  output logic [LANES*16-1:0] comb_out_data,
  output logic                comb_out_last,

  output logic                slice_valid,
  output logic                slice_beat,
  output logic                slice_last,
  output logic [LANES*8-1:0]  slice_data,
  output logic [7:0]          slice_scale,
  output logic [15:0]         slice_weight,
  input  logic                slice_push,
  input  logic [LANES*16-1:0] slice_out_data,
  output logic                slice_pop,

  output logic                block_combined
);

  localparam int SLICE_IN_BITS = SLICE_LANES * 8;

  // The top may hold the results of as many blocks as fit in the slice
  // output buffer and its own two-entry stage.
  localparam int CAPACITY     = COMBINE_OUT_BEATS / 2 + 1;
  localparam int HELD_BITS    = $clog2(CAPACITY + 1);
  localparam bit HALF_RATE    = COMBINE_ADDERS < 8;

  // ----------------------------------------------------------------
  // Input handshake and reservation
  // ----------------------------------------------------------------

  logic                 ready_q;
  logic                 next_beat_q;
  logic [HELD_BITS-1:0] held_q;
  logic                 transfer;
  logic                 block_taken;
  logic                 block_left;
  logic [HELD_BITS-1:0] held_next;
  logic                 out_transfer;

  assign transfer    = comb_in_valid & ready_q;
  assign block_taken = transfer & next_beat_q & comb_in_last;
  assign block_left  = out_transfer & comb_out_last;
  assign held_next   = held_q + HELD_BITS'(block_taken) - HELD_BITS'(block_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      next_beat_q <= 1'b0;
      held_q      <= '0;
    end else begin
      ready_q     <= port_enable
                   & (held_next < HELD_BITS'(CAPACITY))
                   & !(HALF_RATE & transfer);
      held_q      <= held_next;
      if (transfer)
        next_beat_q <= !next_beat_q;
    end
  end

  assign comb_in_ready = ready_q;

  // ----------------------------------------------------------------
  // Port registers and slice broadcast
  // ----------------------------------------------------------------

  logic        slice_valid_q;
  logic        slice_beat_q;
  logic        slice_last_q;
  logic [7:0]  slice_scale_q;
  logic [15:0] slice_weight_q;
  logic        control_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_valid_q <= 1'b0;
    else
      slice_valid_q <= transfer;
  end

  tdq_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (comb_in_valid),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    slice_beat_q   <= next_beat_q;
    slice_last_q   <= next_beat_q & comb_in_last;
    slice_scale_q  <= comb_in_scale;
    slice_weight_q <= comb_in_weight;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    logic                     lane_clk;
    logic [SLICE_IN_BITS-1:0] lane_q;

    tdq_clock_gate u_lane_gate (
      .clk     (clk),
      .enable  (comb_in_valid),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= comb_in_data[s*SLICE_IN_BITS +: SLICE_IN_BITS];
    end

    assign slice_data[s*SLICE_IN_BITS +: SLICE_IN_BITS] = lane_q;
  end

  assign slice_valid  = slice_valid_q;
  assign slice_beat   = slice_beat_q;
  assign slice_last   = slice_last_q;
  assign slice_scale  = slice_scale_q;
  assign slice_weight = slice_weight_q;

  // ----------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------

  // Result beats leave the slices in pairs, so the beat number of each
  // captured entry is a toggle.
  logic capture_beat_q;
  logic pop;
  logic out_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_beat_q <= 1'b0;
    else if (pop)
      capture_beat_q <= !capture_beat_q;
  end

  tdq_output_stage #(
    .SLICE_WIDTH  (SLICE_LANES * 16),
    .SIDE_WIDTH   (1),
    .BUFFER_DEPTH (COMBINE_OUT_BEATS)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .push        (slice_push),
    .slice_data  (slice_out_data),
    .side_in     (capture_beat_q),
    .pop         (pop),
    .out_valid   (comb_out_valid),
    .out_ready   (comb_out_ready),
    .out_data    (comb_out_data),
    .out_side    (out_beat),
    .transfer    (out_transfer)
  );

  assign comb_out_last  = out_beat;
  assign slice_pop      = pop;
  assign block_combined = block_left;

endmodule
