// ------------------------------------------------------------------
// tdq_store.sv
// Packet store banks, queues and egress FIFOs
// ------------------------------------------------------------------

module tdq_store
  import tdq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [2:0]                slice_id,

  input  logic                      word_valid,
  input  logic [1:0]                word_bank,
  input  logic [ROW_BITS-1:0]       word_row,
  input  logic [63:0]               word_data,
  input  logic                      word_last,

  input  logic                      scale_write_valid,
  input  logic [SCALE_ROW_BITS-1:0] scale_write_row,
  input  logic [ENTRY_BITS-1:0]     scale_write_entry,

  input  logic                      cmd0_valid,
  input  logic [SLOT_BITS-1:0]      cmd0_slot,
  input  logic                      cmd0_beat,
  input  logic                      cmd1_valid,
  input  logic [SLOT_BITS-1:0]      cmd1_slot,
  input  logic                      cmd1_beat,
  input  logic                      cmd_store_high,

  input  logic                      egr0_pop,
  input  logic                      egr1_pop,

  output logic                      commit,
  output logic                      egr0_push,
  output logic                      egr1_push,
  output logic [63:0]               egr0_data,
  output logic [ENTRY_BITS-1:0]     egr0_entry,
  output logic [63:0]               egr1_data,
  output logic [ENTRY_BITS-1:0]     egr1_entry,
  output logic                      hold
);

  // ----------------------------------------------------------------
  // Command input registers
  // ----------------------------------------------------------------

  logic [1:0]                command_valid;
  logic [1:0][SLOT_BITS-1:0] command_slot;
  logic [1:0]                command_beat;
  logic                      store_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
      store_high    <= 1'b0;
    end else begin
      command_valid <= {cmd1_valid, cmd0_valid};
      store_high    <= cmd_store_high;
    end
  end

  always_ff @(posedge clk) begin
    command_slot <= {cmd1_slot, cmd0_slot};
    command_beat <= {cmd1_beat, cmd0_beat};
  end

  // ----------------------------------------------------------------
  // Command queues
  // ----------------------------------------------------------------

  logic [1:0]                read_grant;
  logic [1:0]                read_valid;
  logic [1:0][SLOT_BITS-1:0] read_slot;
  logic [1:0]                read_beat;
  logic [1:0][1:0]           read_bank;

  for (genvar port = 0; port < 2; port++) begin : g_command
    tdq_cmd_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (command_valid[port]),
      .push_slot  (command_slot[port]),
      .push_beat  (command_beat[port]),
      .pop        (read_grant[port]),
      .head_valid (read_valid[port]),
      .head_slot  (read_slot[port]),
      .head_beat  (read_beat[port])
    );

    assign read_bank[port] = {read_slot[port][0], read_beat[port]};
  end

  // ----------------------------------------------------------------
  // Write queue
  // ----------------------------------------------------------------

  logic                write_grant;
  logic                write_valid;
  logic [1:0]          write_bank;
  logic [ROW_BITS-1:0] write_row;
  logic [63:0]         write_data;
  logic                write_last;
  logic                write_queue_full;

  tdq_write_queue u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (word_valid),
    .push_bank  (word_bank),
    .push_row   (word_row),
    .push_data  (word_data),
    .push_last  (word_last),
    .pop        (write_grant),
    .head_valid (write_valid),
    .head_bank  (write_bank),
    .head_row   (write_row),
    .head_data  (write_data),
    .head_last  (write_last),
    .full       (write_queue_full),
    .hold       (hold)
  );

  // ----------------------------------------------------------------
  // Bank arbiter
  // ----------------------------------------------------------------

  tdq_bank_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_queue_full (write_queue_full),
    .store_high       (store_high),
    .read0_valid      (read_valid[0]),
    .read0_bank       (read_bank[0]),
    .read1_valid      (read_valid[1]),
    .read1_bank       (read_bank[1]),
    .write_grant      (write_grant),
    .read0_grant      (read_grant[0]),
    .read1_grant      (read_grant[1])
  );

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------

  logic [3:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic                bank_write;
    logic                bank_read0;
    logic                bank_read1;
    logic [ROW_BITS-1:0] bank_address;

    assign bank_write = write_grant & (write_bank == 2'(bank));
    assign bank_read0 = read_grant[0] & (read_bank[0] == 2'(bank));
    assign bank_read1 = read_grant[1] & (read_bank[1] == 2'(bank));

    assign bank_address = bank_write ? write_row :
                          bank_read0 ? read_slot[0][SLOT_BITS-1:1] :
                                       read_slot[1][SLOT_BITS-1:1];

    tdq_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_write | bank_read0 | bank_read1),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // ----------------------------------------------------------------
  // Commit
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit <= 1'b0;
    else
      commit <= write_grant & write_last;
  end

  // ----------------------------------------------------------------
  // Read stage
  // ----------------------------------------------------------------

  logic [1:0]      fill_valid;
  logic [1:0][1:0] fill_bank;
  logic [1:0]      fill_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= '0;
    else
      fill_valid <= read_grant;
  end

  always_ff @(posedge clk) begin
    fill_bank <= read_bank;
    fill_beat <= read_beat;
  end

  // ----------------------------------------------------------------
  // Scale store
  // ----------------------------------------------------------------

  logic [1:0][ENTRY_BITS-1:0] scale_head;

  tdq_scale_store u_scale_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_id     (slice_id),
    .write_valid  (scale_write_valid),
    .write_row    (scale_write_row),
    .write_entry  (scale_write_entry),
    .lookup_valid (command_valid & ~command_beat),
    .lookup_slot  (command_slot),
    .pop          (fill_valid & fill_beat),
    .head_entry   (scale_head)
  );

  // ----------------------------------------------------------------
  // Credit FIFOs
  // ----------------------------------------------------------------

  logic [1:0]                  egress_push;
  logic [1:0]                  egress_pop;
  logic [1:0][63:0]            egress_data;
  logic [1:0][ENTRY_BITS-1:0]  egress_entry;

  assign egress_pop = {egr1_pop, egr0_pop};

  // The read crosses the store channel from bank to FIFO in the SRAM read
  // cycle, so nothing but the port's bank mux may stand on it.
  for (genvar port = 0; port < 2; port++) begin : g_egress
    tdq_credit_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (fill_valid[port]),
      .push_data  (bank_read_data[fill_bank[port]]),
      .push_entry (scale_head[port]),
      .pushed     (egress_push[port]),
      .pop        (egress_pop[port]),
      .head_data  (egress_data[port]),
      .head_entry (egress_entry[port])
    );
  end

  assign egr0_push  = egress_push[0];
  assign egr1_push  = egress_push[1];
  assign egr0_data  = egress_data[0];
  assign egr1_data  = egress_data[1];
  assign egr0_entry = egress_entry[0];
  assign egr1_entry = egress_entry[1];

endmodule
