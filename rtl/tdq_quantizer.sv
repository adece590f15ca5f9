// ------------------------------------------------------------------
// tdq_quantizer.sv
// Slice exponent maximum and E4M3 block quantizer
// ------------------------------------------------------------------

module tdq_quantizer
  import tdq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [2:0]                slice_id,

  input  logic                      disp_valid,
  input  logic                      disp_beat,
  input  logic [SLOT_BITS-1:0]      disp_slot,
  input  logic [TAG_BITS-1:0]       disp_tag,
  input  logic [16*SLICE_LANES-1:0] disp_data,
  input  logic                      scale_valid,
  input  logic [7:0]                scale_value,

  output logic                      exp_valid,
  output logic [7:0]                exp_max,

  output logic                      word_valid,
  output logic [1:0]                word_bank,
  output logic [ROW_BITS-1:0]       word_row,
  output logic [8*SLICE_LANES-1:0]  word_data,
  output logic                      word_last,

  output logic                      scale_write_valid,
  output logic [SCALE_ROW_BITS-1:0] scale_write_row,
  output logic [ENTRY_BITS-1:0]     scale_write_entry
);

  // A block holds its entry from the edge that writes beat 0 until word 1
  // leaves the prepare stage, the exponent round trip through the top plus
  // three cycles. At one block every two cycles, four entries serve round
  // trips of up to five cycles, two more than the cycle budget's three.
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int BEAT_BITS   = 16 * SLICE_LANES;

  typedef struct packed {
    logic              sign;
    logic              zero;
    logic              nan;
    logic              infinite;
    logic [6:0]        mantissa;
    logic signed [9:0] offset;
  } lane_t;

  // ------------------------------------------------------------------
  // Conversion steps
  // ------------------------------------------------------------------

  function automatic logic [7:0] lane_exponent(logic [15:0] element);
    return element[14:7];
  endfunction

  // binade of the element against the scale
  function automatic lane_t prepare(logic [15:0] element, logic [7:0] scale);
    lane_t lane;
    lane.sign     = element[15];
    lane.zero     = (element[14:7] == 8'd0);
    lane.nan      = (element[14:7] == 8'hFF) & (element[6:0] != 7'd0);
    lane.infinite = (element[14:7] == 8'hFF) & (element[6:0] == 7'd0);
    lane.mantissa = element[6:0];
    lane.offset   = $signed({2'b00, element[14:7]}) - $signed({2'b00, scale});
    return lane;
  endfunction

  // Round the significand to nearest even on the E4M3 grid. In a normal
  // binade the three upper mantissa bits are kept and a rounding carry
  // moves into the exponent field by itself. Below it the significand
  // moves right by 5 to 8 places, which offset[1:0] selects, and a carry
  // out of the subnormal range gives the smallest normal, 0x08.
  function automatic logic [7:0] encode(lane_t lane);
    logic        normal;
    logic        flush;
    logic        normal_round;
    logic [7:0]  normal_code;
    logic [2:0]  kept;
    logic        guard;
    logic        sticky;
    logic [7:0]  subnormal_code;

    normal = (lane.offset >= -10'sd6);
    flush  = (lane.offset <= -10'sd11);

    // normal binade
    normal_round = lane.mantissa[3] & ((|lane.mantissa[2:0]) | lane.mantissa[4]);
    normal_code  = {1'b0, lane.offset[3:0] + 4'd7, lane.mantissa[6:4]} + {7'd0, normal_round};

    // subnormal range, offsets -7 to -10
    case (lane.offset[1:0])
      2'b01: begin
        kept   = {1'b1, lane.mantissa[6:5]};
        guard  = lane.mantissa[4];
        sticky = |lane.mantissa[3:0];
      end
      2'b00: begin
        kept   = {2'b01, lane.mantissa[6]};
        guard  = lane.mantissa[5];
        sticky = |lane.mantissa[4:0];
      end
      2'b11: begin
        kept   = 3'b001;
        guard  = lane.mantissa[6];
        sticky = |lane.mantissa[5:0];
      end
      default: begin
        kept   = 3'b000;
        guard  = 1'b1;
        sticky = |lane.mantissa;
      end
    endcase
    subnormal_code = {5'd0, kept} + {7'd0, guard & (sticky | kept[0])};

    if (lane.nan)
      return {lane.sign, 7'h7F};
    if (lane.zero | flush)
      return {lane.sign, 7'h00};
    if (lane.infinite | (lane.offset > 10'sd8) | (normal & (normal_code >= 8'h7F)))
      return {lane.sign, 7'h7E};
    if (normal)
      return {lane.sign, normal_code[6:0]};
    return {lane.sign, subnormal_code[6:0]};
  endfunction

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic [2:0]           slice_number;
  logic                 in_valid;
  logic                 in_clk;
  logic                 in_beat;
  logic [SLOT_BITS-1:0] in_slot;
  logic [TAG_BITS-1:0]  in_tag;
  logic [BEAT_BITS-1:0] in_data;
  logic                 scale_valid_q;
  logic                 scale_clk;
  logic [7:0]           scale_q;

  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      scale_valid_q <= 1'b0;
    end else begin
      in_valid      <= disp_valid;
      scale_valid_q <= scale_valid;
    end
  end

  tdq_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (disp_valid),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat <= disp_beat;
    in_slot <= disp_slot;
    in_tag  <= disp_tag;
    in_data <= disp_data;
  end

  tdq_clock_gate u_scale_gate (
    .clk     (clk),
    .enable  (scale_valid),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_q <= scale_value;
  end

  // ------------------------------------------------------------------
  // Exponent maximum
  // ------------------------------------------------------------------

  logic [7:0]             exponent [SLICE_LANES];
  logic [SLICE_LANES-1:0] at_least [SLICE_LANES];
  logic [SLICE_LANES-1:0] lane_wins;
  logic                   held_wins;
  logic [7:0]             beat_max;
  logic [7:0]             block_max;
  logic [7:0]             beat0_max;
  logic                   beat0_clk;
  logic                   block_clk;
  logic                   beat0_write;
  logic                   beat1_write;

  // Flushing a subnormal leaves its exponent field at zero, and Inf and NaN
  // already carry 255, so the raw fields give the maximum. Every pair of
  // lanes is compared side by side and the first largest lane is chosen,
  // which takes one compare in depth where a tree takes three.
  always_comb begin
    for (int i = 0; i < SLICE_LANES; i++)
      exponent[i] = lane_exponent(in_data[16*i +: 16]);

    for (int i = 0; i < SLICE_LANES; i++)
      for (int j = 0; j < SLICE_LANES; j++)
        at_least[i][j] = (j > i) ? (exponent[i] >= exponent[j]) : 1'b0;

    for (int i = 0; i < SLICE_LANES; i++) begin
      lane_wins[i] = 1'b1;
      for (int j = 0; j < SLICE_LANES; j++) begin
        if (j > i)
          lane_wins[i] = lane_wins[i] & at_least[i][j];
        else if (j < i)
          lane_wins[i] = lane_wins[i] & !at_least[j][i];
      end
    end

    held_wins = 1'b1;
    beat_max  = 8'd0;
    for (int i = 0; i < SLICE_LANES; i++) begin
      held_wins = held_wins & (beat0_max >= exponent[i]);
      beat_max  = beat_max | ({8{lane_wins[i]}} & exponent[i]);
    end
    block_max = held_wins ? beat0_max : beat_max;
  end

  assign beat0_write = in_valid & !in_beat;
  assign beat1_write = in_valid & in_beat;

  tdq_clock_gate u_beat0_gate (
    .clk     (clk),
    .enable  (beat0_write),
    .scan_en (scan_en),
    .gclk    (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_max <= beat_max;
  end

  tdq_clock_gate u_block_gate (
    .clk     (clk),
    .enable  (beat1_write),
    .scan_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    exp_max <= block_max;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      exp_valid <= 1'b0;
    else
      exp_valid <= beat1_write;
  end

  // ------------------------------------------------------------------
  // Block queue
  // ------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][1:0][BEAT_BITS-1:0] queue_data;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0]       queue_slot;
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0]        queue_tag;
  logic [QUEUE_DEPTH-1:0]                      queue_owner;
  logic [QUEUE_BITS-1:0]                       head;
  logic [QUEUE_BITS-1:0]                       tail;
  logic [QUEUE_BITS:0]                         queue_count;
  logic                                        second_word;
  logic                                        pop;

  // beat 0 is held in the tail entry while beat 1 arrives
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic [1:0]           half_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [TAG_BITS-1:0]  tag;
    logic                 owner;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [BEAT_BITS-1:0] beat_word;

      tdq_clock_gate u_half_gate (
        .clk     (clk),
        .enable  (in_valid & (in_beat == 1'(half)) & (tail == QUEUE_BITS'(entry))),
        .scan_en (scan_en),
        .gclk    (half_clk[half])
      );

      always_ff @(posedge half_clk[half]) begin
        beat_word <= in_data;
      end

      assign queue_data[entry][half] = beat_word;
    end

    always_ff @(posedge half_clk[0]) begin
      slot  <= in_slot;
      tag   <= in_tag;
      owner <= (in_slot[2:0] == slice_number);
    end

    assign queue_slot[entry]  = slot;
    assign queue_tag[entry]   = tag;
    assign queue_owner[entry] = owner;
  end

  // the entry is counted once both beats are in
  assign pop = second_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end else begin
      if (beat1_write)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS+1)'(beat1_write) - (QUEUE_BITS+1)'(pop);
    end
  end

  // ------------------------------------------------------------------
  // Scale write
  // ------------------------------------------------------------------

  // Driven from the scale register and the queue head, so the scale macro
  // writes at the edge after the scale was sampled.
  assign scale_write_valid = scale_valid_q & queue_owner[head];
  assign scale_write_row   = queue_slot[head][SLOT_BITS-1:3];
  assign scale_write_entry = {queue_tag[head], scale_q};

  // ------------------------------------------------------------------
  // Read stage
  // ------------------------------------------------------------------

  logic [QUEUE_BITS-1:0] read_entry;
  logic                  read_clk;
  logic [BEAT_BITS-1:0]  read_word;

  // The head beat is read at the edge that samples the scale and at the
  // one after it, so the queue multiplexer has a cycle of its own. Both
  // beats of the head block were written at least one edge earlier.
  // read_entry is head + pop, kept in its own register so that the
  // multiplexer select comes straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_entry <= '0;
    else if (scale_valid_q)
      read_entry <= read_entry + 1'b1;
  end

  tdq_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (scale_valid | scale_valid_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= queue_data[read_entry][scale_valid_q];
  end

  // ------------------------------------------------------------------
  // Prepare stage
  // ------------------------------------------------------------------

  logic                 prepare_active;
  logic                 prepare_valid;
  logic                 prepare_clk;
  lane_t                prepare_lane [SLICE_LANES];
  logic                 prepare_last;
  logic [1:0]           prepare_bank;
  logic [ROW_BITS-1:0]  prepare_row;

  // word 0 in the cycle after the scale, word 1 in the next
  assign prepare_active = scale_valid_q | second_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_word   <= 1'b0;
      prepare_valid <= 1'b0;
    end else begin
      second_word   <= scale_valid_q;
      prepare_valid <= prepare_active;
    end
  end

  tdq_clock_gate u_prepare_gate (
    .clk     (clk),
    .enable  (prepare_active),
    .scan_en (scan_en),
    .gclk    (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    for (int i = 0; i < SLICE_LANES; i++)
      prepare_lane[i] <= prepare(read_word[16*i +: 16], scale_q);
    prepare_last <= second_word;
    prepare_bank <= {queue_slot[head][0], second_word};
    prepare_row  <= queue_slot[head][SLOT_BITS-1:1];
  end

  // ------------------------------------------------------------------
  // Encode stage and word output
  // ------------------------------------------------------------------

  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= prepare_valid;
  end

  tdq_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (prepare_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int i = 0; i < SLICE_LANES; i++)
      word_data[8*i +: 8] <= encode(prepare_lane[i]);
    word_last <= prepare_last;
    word_bank <= prepare_bank;
    word_row  <= prepare_row;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  // no beat lands on an entry that still waits for its scale
  a_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    in_valid |-> ((queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH)) | pop));

  // the read index runs one block ahead of the head during word 1
  a_read_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_entry == head + QUEUE_BITS'(pop));

  // a scale answers a complete block, at most one every two cycles
  a_scale_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    scale_valid_q |-> ((queue_count != '0) & !second_word));

endmodule
