// ------------------------------------------------------------------
// tdq_slice.sv
// One slice of the packet store and combine
// ------------------------------------------------------------------

module tdq_slice
  import tdq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic [2:0]            slice_id,

  input  logic                  disp_valid,
  input  logic                  disp_beat,
  input  logic [SLOT_BITS-1:0]  disp_slot,
  input  logic [TAG_BITS-1:0]   disp_tag,
  input  logic [127:0]          disp_data,

  output logic                  exp_valid,
  output logic [7:0]            exp_max,
  input  logic                  scale_valid,
  input  logic [7:0]            scale_value,
  output logic                  commit,

  input  logic                  cmd0_valid,
  input  logic [SLOT_BITS-1:0]  cmd0_slot,
  input  logic                  cmd0_beat,
  input  logic                  cmd1_valid,
  input  logic [SLOT_BITS-1:0]  cmd1_slot,
  input  logic                  cmd1_beat,
  input  logic                  cmd_store_high,

  output logic                  egr0_push,
  input  logic                  egr0_pop,
  output logic [63:0]           egr0_data,
  output logic [ENTRY_BITS-1:0] egr0_entry,
  output logic                  egr1_push,
  input  logic                  egr1_pop,
  output logic [63:0]           egr1_data,
  output logic [ENTRY_BITS-1:0] egr1_entry,
  output logic                  hold,

  input  logic                  comb_valid,
  input  logic                  comb_beat,
  input  logic                  comb_last,
  input  logic [63:0]           comb_data,
  input  logic [7:0]            comb_scale,
  input  logic [15:0]           comb_weight,
  output logic                  comb_push,
  input  logic                  comb_pop,
  output logic [127:0]          comb_out_data
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Reset input register
  // ----------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // ----------------------------------------------------------------
  // Quantizer
  // ----------------------------------------------------------------

  logic                      word_valid;
  logic [1:0]                word_bank;
  logic [ROW_BITS-1:0]       word_row;
  logic [63:0]               word_data;
  logic                      word_last;
  logic                      scale_write_valid;
  logic [SCALE_ROW_BITS-1:0] scale_write_row;
  logic [ENTRY_BITS-1:0]     scale_write_entry;

  tdq_quantizer u_quantizer (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .disp_valid        (disp_valid),
    .disp_beat         (disp_beat),
    .disp_slot         (disp_slot),
    .disp_tag          (disp_tag),
    .disp_data         (disp_data),
    .scale_valid       (scale_valid),
    .scale_value       (scale_value),
    .exp_valid         (exp_valid),
    .exp_max           (exp_max),
    .word_valid        (word_valid),
    .word_bank         (word_bank),
    .word_row          (word_row),
    .word_data         (word_data),
    .word_last         (word_last),
    .scale_write_valid (scale_write_valid),
    .scale_write_row   (scale_write_row),
    .scale_write_entry (scale_write_entry)
  );

  // ----------------------------------------------------------------
  // Packet store
  // ----------------------------------------------------------------

  tdq_store u_store (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .slice_id          (slice_id),
    .word_valid        (word_valid),
    .word_bank         (word_bank),
    .word_row          (word_row),
    .word_data         (word_data),
    .word_last         (word_last),
    .scale_write_valid (scale_write_valid),
    .scale_write_row   (scale_write_row),
    .scale_write_entry (scale_write_entry),
    .cmd0_valid        (cmd0_valid),
    .cmd0_slot         (cmd0_slot),
    .cmd0_beat         (cmd0_beat),
    .cmd1_valid        (cmd1_valid),
    .cmd1_slot         (cmd1_slot),
    .cmd1_beat         (cmd1_beat),
    .cmd_store_high    (cmd_store_high),
    .egr0_pop          (egr0_pop),
    .egr1_pop          (egr1_pop),
    .commit            (commit),
    .egr0_push         (egr0_push),
    .egr1_push         (egr1_push),
    .egr0_data         (egr0_data),
    .egr0_entry        (egr0_entry),
    .egr1_data         (egr1_data),
    .egr1_entry        (egr1_entry),
    .hold              (hold)
  );

  // ----------------------------------------------------------------
  // Combine
  // ----------------------------------------------------------------

  tdq_combine u_combine (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .comb_valid    (comb_valid),
    .comb_beat     (comb_beat),
    .comb_last     (comb_last),
    .comb_data     (comb_data),
    .comb_scale    (comb_scale),
    .comb_weight   (comb_weight),
    .comb_push     (comb_push),
    .comb_pop      (comb_pop),
    .comb_out_data (comb_out_data)
  );

endmodule
