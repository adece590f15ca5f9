// ------------------------------------------------------------------
// tdq_combine_buffer.sv
// Output buffer of BF16 result beats
// ------------------------------------------------------------------

module tdq_combine_buffer #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // ----------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    tdq_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && (write_pointer == POINTER_BITS'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

  assign head_data = entries[read_pointer];

  // ----------------------------------------------------------------
  // Occupancy checks
  // ----------------------------------------------------------------

  // The level exists only for the assertions, so synthesis removes it.
  logic [$clog2(DEPTH+1)-1:0] level;

  always_ff @(posedge clk) begin
    if (!rst_n)
      level <= '0;
    else
      level <= level + push - pop;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> (level != 0))
    else $error("combine output buffer popped while empty");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (level != ($clog2(DEPTH+1))'(DEPTH) || pop))
    else $error("combine output buffer overflow");

endmodule
