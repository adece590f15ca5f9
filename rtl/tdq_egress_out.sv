// ------------------------------------------------------------------
// tdq_egress_out.sv
// Egress port output stage and beat returns
// ------------------------------------------------------------------

module tdq_egress_out
  import tdq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         port_enable,

  input  logic                         issue_valid,
  input  logic                         issue_last,
  input  logic                         issue_release,

  input  logic                         slice_push,
  input  logic [SLICES*64-1:0]         slice_data,
  input  logic [SLICES*ENTRY_BITS-1:0] slice_entry,
  output logic                         slice_pop,

  output logic                         egr_valid,
  input  logic                         egr_ready,
  output logic [SLICES*64-1:0]         egr_data,
  output logic [7:0]                   egr_scale,
  output logic [TAG_BITS-1:0]          egr_tag,
  output logic                         egr_last,

  output logic                         return_valid,
  output logic                         return_release,
  output logic [TOKEN_TAG_BITS-1:0]    return_tag
);

  localparam int SIDE_WIDTH = ENTRY_BITS + 2;
  localparam int INDEX_BITS = $clog2(EGR_FIFO_DEPTH);

  // ----------------------------------------------------------------
  // Request ends of issued beats
  // ----------------------------------------------------------------

  // Beats leave the credit FIFOs in issue order, so the last and
  // release flags of each issued beat wait here until its pop. The
  // credits bound the queue to the FIFO depth.
  logic [1:0]            flags_q [EGR_FIFO_DEPTH];
  logic [INDEX_BITS-1:0] flags_write_q;
  logic [INDEX_BITS-1:0] flags_read_q;
  logic                  pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_write_q <= '0;
      flags_read_q  <= '0;
    end else begin
      if (issue_valid)
        flags_write_q <= flags_write_q + 1'b1;
      if (pop)
        flags_read_q <= flags_read_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid)
      flags_q[flags_write_q] <= {issue_last, issue_release};
  end

  // ----------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------

  // Only the owning slice drives a non-zero scale entry.
  logic [ENTRY_BITS-1:0] entry;
  logic [SIDE_WIDTH-1:0] side;
  logic                  transfer;

  always_comb begin
    entry = '0;
    for (int s = 0; s < SLICES; s++)
      entry = entry | slice_entry[s*ENTRY_BITS +: ENTRY_BITS];
  end

  tdq_output_stage #(
    .SLICE_WIDTH  (64),
    .SIDE_WIDTH   (SIDE_WIDTH),
    .BUFFER_DEPTH (EGR_FIFO_DEPTH)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .push        (slice_push),
    .slice_data  (slice_data),
    .side_in     ({flags_q[flags_read_q], entry}),
    .pop         (pop),
    .out_valid   (egr_valid),
    .out_ready   (egr_ready),
    .out_data    (egr_data),
    .out_side    (side),
    .transfer    (transfer)
  );

  assign slice_pop = pop;
  assign egr_scale = side[7:0];
  assign egr_tag   = side[ENTRY_BITS-1:8];
  assign egr_last  = side[ENTRY_BITS+1];

  // ----------------------------------------------------------------
  // Returned requests
  // ----------------------------------------------------------------

  logic                      return_valid_q;
  logic                      return_release_q;
  logic [TOKEN_TAG_BITS-1:0] return_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q   <= 1'b0;
      return_release_q <= 1'b0;
    end else begin
      return_valid_q   <= transfer & egr_last;
      return_release_q <= transfer & egr_last & side[ENTRY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    return_tag_q <= egr_tag[TAG_BITS-1 -: TOKEN_TAG_BITS];
  end

  assign return_valid   = return_valid_q;
  assign return_release = return_release_q;
  assign return_tag     = return_tag_q;

endmodule
