// ------------------------------------------------------------------
// tdq_credit_fifo.sv
// Egress beats of one port awaiting the top
// ------------------------------------------------------------------

module tdq_credit_fifo
  import tdq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [63:0]           push_data,
  input  logic [ENTRY_BITS-1:0] push_entry,
  output logic                  pushed,

  input  logic                  pop,
  output logic [63:0]           head_data,
  output logic [ENTRY_BITS-1:0] head_entry
);

  localparam int POINTER_BITS = $clog2(EGR_FIFO_DEPTH);
  localparam int LEVEL_BITS   = $clog2(EGR_FIFO_DEPTH + 1);

  // pointers wrap at the depth, which need not be a power of two
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(EGR_FIFO_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Pointers and level
  // ----------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
      pushed        <= 1'b0;
    end else begin
      pushed <= push;

      if (push)
        write_pointer <= advance(write_pointer);

      if (pop)
        read_pointer <= advance(read_pointer);

      if (push & ~pop)
        level <= level + 1'b1;
      else if (pop & ~push)
        level <= level - 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  // Every entry loads the data input directly, with no select in front,
  // because that input is the bank mux output of the SRAM read cycle.
  logic [63:0]           entry_data  [EGR_FIFO_DEPTH];
  logic [ENTRY_BITS-1:0] entry_scale [EGR_FIFO_DEPTH];

  for (genvar index = 0; index < EGR_FIFO_DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [63:0]           stored_data;
    logic [ENTRY_BITS-1:0] stored_entry;

    tdq_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == POINTER_BITS'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data  <= push_data;
      stored_entry <= push_entry;
    end

    assign entry_data[index]  = stored_data;
    assign entry_scale[index] = stored_entry;
  end

  assign head_data  = entry_data[read_pointer];
  assign head_entry = entry_scale[read_pointer];

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  credit_fifo_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(push & ~pop & (level == LEVEL_BITS'(EGR_FIFO_DEPTH)))
  );

  credit_fifo_pop_empty: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop & (level == '0))
  );

endmodule
