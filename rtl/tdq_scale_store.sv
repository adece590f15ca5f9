// ------------------------------------------------------------------
// tdq_scale_store.sv
// Scale SRAM and the per-port scale queues
// ------------------------------------------------------------------

module tdq_scale_store
  import tdq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [2:0]                 slice_id,

  input  logic                       write_valid,
  input  logic [SCALE_ROW_BITS-1:0]  write_row,
  input  logic [ENTRY_BITS-1:0]      write_entry,

  input  logic [1:0]                 lookup_valid,
  input  logic [1:0][SLOT_BITS-1:0]  lookup_slot,

  input  logic [1:0]                 pop,
  output logic [1:0][ENTRY_BITS-1:0] head_entry
);

  // Credits bound the blocks of one port between lookup and the FIFO write of
  // beat 1. That worst case has one block whose beat 0 was already popped and
  // one whose beat 1 is not yet issued.
  localparam int QUEUE_DEPTH  = EGR_FIFO_DEPTH / 2 + 1;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int LEVEL_BITS   = $clog2(QUEUE_DEPTH + 1);

  // ----------------------------------------------------------------
  // Scale SRAM
  // ----------------------------------------------------------------

  logic [2:0]                slice_number;
  logic [1:0]                owner_read;
  logic                      sram_enable;
  logic [SCALE_ROW_BITS-1:0] sram_address;
  logic [ENTRY_BITS-1:0]     sram_read_data;

  always_ff @(posedge clk)
    slice_number <= slice_id;

  assign owner_read[0] = lookup_valid[0] & (lookup_slot[0][2:0] == slice_number);
  assign owner_read[1] = lookup_valid[1] & (lookup_slot[1][2:0] == slice_number);

  assign sram_enable  = write_valid | owner_read[0] | owner_read[1];
  assign sram_address = write_valid   ? write_row :
                        owner_read[0] ? lookup_slot[0][SLOT_BITS-1:3] :
                                        lookup_slot[1][SLOT_BITS-1:3];

  tdq_sram_64x21 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_valid),
    .address    (sram_address),
    .write_data (write_entry),
    .read_data  (sram_read_data)
  );

  // ----------------------------------------------------------------
  // Lookup stage
  // ----------------------------------------------------------------

  logic [1:0] capture;
  logic [1:0] capture_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture       <= '0;
      capture_owner <= '0;
    end else begin
      capture       <= lookup_valid;
      capture_owner <= owner_read;
    end
  end

  // ----------------------------------------------------------------
  // Scale queues
  // ----------------------------------------------------------------

  // Slices that do not own the block queue a zero entry, so that every
  // slice keeps the same queue state.
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [LEVEL_BITS-1:0]   level;
    logic [ENTRY_BITS-1:0]   push_entry;
    logic [ENTRY_BITS-1:0]   entry [QUEUE_DEPTH];

    assign push_entry = capture_owner[port] ? sram_read_data : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        level         <= '0;
      end else begin
        if (capture[port])
          write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;

        if (pop[port])
          read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;

        if (capture[port] & ~pop[port])
          level <= level + 1'b1;
        else if (pop[port] & ~capture[port])
          level <= level - 1'b1;
      end
    end

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      tdq_clock_gate u_gate (
        .clk     (clk),
        .enable  (capture[port] & (write_pointer == POINTER_BITS'(index))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk)
        stored <= push_entry;

      assign entry[index] = stored;
    end

    always_comb begin
      head_entry[port] = '0;
      for (int index = 0; index < QUEUE_DEPTH; index++)
        if (read_pointer == POINTER_BITS'(index))
          head_entry[port] = entry[index];
    end

    scale_queue_overflow: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      !(capture[port] & ~pop[port] & (level == LEVEL_BITS'(QUEUE_DEPTH)))
    );

    scale_queue_pop_empty: assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      !(pop[port] & (level == '0))
    );
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  scale_sram_one_access: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({write_valid, owner_read})
  );

endmodule
