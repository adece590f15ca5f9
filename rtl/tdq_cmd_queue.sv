// ------------------------------------------------------------------
// tdq_cmd_queue.sv
// Read commands of one egress port
// ------------------------------------------------------------------

module tdq_cmd_queue
  import tdq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [SLOT_BITS-1:0] push_slot,
  input  logic                 push_beat,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic                 head_beat
);

  localparam int POINTER_BITS = $clog2(CMD_QUEUE_DEPTH);
  localparam int LEVEL_BITS   = $clog2(CMD_QUEUE_DEPTH + 1);

  // pointers wrap at the depth, which need not be a power of two
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(CMD_QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Pointers and level
  // ----------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [LEVEL_BITS-1:0]   level;
  logic [LEVEL_BITS-1:0]   next_level;

  assign next_level = level + LEVEL_BITS'(push) - LEVEL_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);

      if (pop)
        read_pointer <= advance(read_pointer);

      level <= next_level;
    end
  end

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic [SLOT_BITS:0] entry [CMD_QUEUE_DEPTH];

  for (genvar index = 0; index < CMD_QUEUE_DEPTH; index++) begin : g_entry
    logic               entry_clk;
    logic [SLOT_BITS:0] stored;

    tdq_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == POINTER_BITS'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= {push_beat, push_slot};

    assign entry[index] = stored;
  end

  // ----------------------------------------------------------------
  // Head copy
  // ----------------------------------------------------------------

  // A copy of the head entry feeds the bank arbiter and the SRAM address,
  // so that path starts at a flop and not behind the entry mux.
  logic               bypass;
  logic               head_clk;
  logic [SLOT_BITS:0] head;

  assign bypass = push & ((level == '0) | ((level == LEVEL_BITS'(1)) & pop));

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= (next_level != '0);
  end

  tdq_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (pop | bypass),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk)
    head <= bypass ? {push_beat, push_slot} : entry[advance(read_pointer)];

  assign {head_beat, head_slot} = head;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  command_queue_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(push & ~pop & (level == LEVEL_BITS'(CMD_QUEUE_DEPTH)))
  );

  command_queue_underflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop & ~head_valid)
  );

  command_head_copy: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    head_valid |-> (head == entry[read_pointer])
  );

endmodule
