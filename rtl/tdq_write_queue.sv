// ------------------------------------------------------------------
// tdq_write_queue.sv
// Quantized words waiting for their bank
// ------------------------------------------------------------------

module tdq_write_queue
  import tdq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic [1:0]          push_bank,
  input  logic [ROW_BITS-1:0] push_row,
  input  logic [63:0]         push_data,
  input  logic                push_last,

  input  logic                pop,
  output logic                head_valid,
  output logic [1:0]          head_bank,
  output logic [ROW_BITS-1:0] head_row,
  output logic [63:0]         head_data,
  output logic                head_last,

  output logic                full,
  output logic                hold
);

  localparam int POINTER_BITS = $clog2(WQ_DEPTH);
  localparam int LEVEL_BITS   = $clog2(WQ_DEPTH + 1);
  localparam int HEAD_BITS    = 1 + 2 + ROW_BITS;
  localparam int WORD_BITS    = HEAD_BITS + 64;

  // pointers wrap at the depth, which need not be a power of two
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(WQ_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Pointers and level
  // ----------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;
  logic [LEVEL_BITS-1:0]   next_level;
  logic                    empty;
  logic                    store;
  logic                    drain;

  // A word that arrives at an empty queue and wins its bank at once is
  // written in its arrival cycle and never stored.
  assign empty      = (level == '0);
  assign store      = push & ~(empty & pop);
  assign drain      = pop & ~empty;
  assign next_level = level + LEVEL_BITS'(store) - LEVEL_BITS'(drain);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (store)
        write_pointer <= advance(write_pointer);

      if (drain)
        read_pointer <= advance(read_pointer);

      level <= next_level;
    end
  end

  assign full = (level == LEVEL_BITS'(WQ_DEPTH));

  // ----------------------------------------------------------------
  // Hold
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold <= 1'b0;
    else
      hold <= (level >= LEVEL_BITS'(HOLD_LEVEL));
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic [WORD_BITS-1:0] entry [WQ_DEPTH];

  for (genvar index = 0; index < WQ_DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] stored;

    tdq_clock_gate u_gate (
      .clk     (clk),
      .enable  (store & (write_pointer == POINTER_BITS'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= {push_last, push_bank, push_row, push_data};

    assign entry[index] = stored;
  end

  // ----------------------------------------------------------------
  // Head copy
  // ----------------------------------------------------------------

  // Bank, row and last of the stored head are kept in their own register,
  // so that the bank arbiter starts from a flop when the queue holds words.
  logic                 stored_valid;
  logic                 becomes_head;
  logic                 head_clk;
  logic [HEAD_BITS-1:0] head;

  assign becomes_head = store & (empty | ((level == LEVEL_BITS'(1)) & drain));

  always_ff @(posedge clk) begin
    if (!rst_n)
      stored_valid <= 1'b0;
    else
      stored_valid <= (next_level != '0);
  end

  tdq_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (drain | becomes_head),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk)
    head <= becomes_head ? {push_last, push_bank, push_row} : entry[advance(read_pointer)][WORD_BITS-1:64];

  // ----------------------------------------------------------------
  // Head out
  // ----------------------------------------------------------------

  assign head_valid = stored_valid | push;
  assign {head_last, head_bank, head_row} = stored_valid ? head : {push_last, push_bank, push_row};
  assign head_data  = stored_valid ? entry[read_pointer][63:0] : push_data;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  write_queue_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(store & full & ~drain)
  );

  write_queue_underflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop & ~head_valid)
  );

  write_head_copy: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    stored_valid |-> (head == entry[read_pointer][WORD_BITS-1:64])
  );

endmodule
