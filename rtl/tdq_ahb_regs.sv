// ------------------------------------------------------------------
// tdq_ahb_regs.sv
// AHB-Lite registers with their clock crossings
// ------------------------------------------------------------------

module tdq_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        clk,
  input  logic        core_reset_n,
  output logic        ctrl_dispatch_hold,
  output logic        ctrl_loaded,

  input  logic        store_high,
  input  logic        store_empty,
  input  logic        dispatch_idle,
  input  logic [4:0]  pending_tokens,
  input  logic [9:0]  stored_slots,

  input  logic        token_taken,
  input  logic        block_taken,
  input  logic        descriptor_sent,
  input  logic        token_released,
  input  logic        block_combined
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h5444_5101;

  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_CTRL        = 3'd1;
  localparam logic [2:0] INDEX_STATUS      = 3'd2;
  localparam logic [2:0] INDEX_TOKENS      = 3'd3;
  localparam logic [2:0] INDEX_BLOCKS      = 3'd4;
  localparam logic [2:0] INDEX_DESCRIPTORS = 3'd5;
  localparam logic [2:0] INDEX_RELEASES    = 3'd6;
  localparam logic [2:0] INDEX_COMBINED    = 3'd7;

  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // Snapshot word: status in [15:0], then the five counters upward.
  localparam int COUNTERS      = 5;
  localparam int STATUS_BITS   = 18;
  localparam int SNAPSHOT_BITS = STATUS_BITS + 32 * COUNTERS;

  // Settle times of the two crossings for 2.5 ns against 1.0 ns, each
  // one cycle above the bound of the handshake.
  localparam int SLOW_SIDE_SETTLE = 6;
  localparam int FAST_SIDE_SETTLE = 14;

  logic                      address_phase;
  logic                      address_mapped;
  logic                      address_error;
  logic [2:0]                address_index;
  logic                      ctrl_write_phase;
  logic                      error_first;
  logic                      error_second;
  logic                      ctrl;
  logic                      ctrl_next;
  logic                      ctrl_ready;
  logic                      ctrl_resend_wait;
  logic                      ctrl_write_done;
  logic                      ctrl_send;
  logic                      ctrl_send_data;
  logic                      read_phase;
  logic                      read_enable;
  logic                      read_clk;
  logic [31:0]               read_value;
  logic [SNAPSHOT_BITS-1:0]  snapshot_copy;
  logic [SNAPSHOT_BITS-1:0]  snapshot;
  logic [STATUS_BITS-1:0]    status_word;
  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0][31:0] counters;

  // ------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------

  assign address_phase  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_mapped = (ahb_haddr[11:5] == '0) & (ahb_haddr[1:0] == 2'b00);
  assign address_error  = !address_mapped | (ahb_hsize != HSIZE_WORD);
  assign address_index  = ahb_haddr[4:2];

  // ------------------------------------------------------------------
  // Data phase and response
  // ------------------------------------------------------------------

  // A CTRL write completes when the crossing can start, or while it waits
  // to resend after a reset, because that resend takes the new value.
  assign ctrl_write_done = ctrl_write_phase & (ctrl_ready | ctrl_resend_wait);
  assign ctrl_send       = ctrl_write_phase & ctrl_ready;
  assign ctrl_send_data  = ctrl_send ? ahb_hwdata[0] : ctrl;
  assign ctrl_next       = ctrl_write_done ? ahb_hwdata[0] : ctrl;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_write_phase <= 1'b0;
      error_first      <= 1'b0;
      error_second     <= 1'b0;
    end else begin
      error_second <= error_first;
      if (address_phase) begin
        ctrl_write_phase <= !address_error & ahb_hwrite & (address_index == INDEX_CTRL);
        error_first      <= address_error;
      end else begin
        error_first <= 1'b0;
        if (ctrl_write_done)
          ctrl_write_phase <= 1'b0;
      end
    end
  end

  assign ahb_hreadyout = !error_first & !(ctrl_write_phase & !ctrl_write_done);
  assign ahb_hresp     = error_first | error_second;

  // CTRL
  always_ff @(posedge hclk) begin
    if (!hresetn)
      ctrl <= 1'b0;
    else
      ctrl <= ctrl_next;
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  always_comb begin
    case (address_index)
      INDEX_ID:          read_value = ID_VALUE;
      INDEX_CTRL:        read_value = {31'd0, ctrl_next};
      INDEX_STATUS:      read_value = {6'd0, snapshot_copy[17:8], 7'd0, snapshot_copy[7:3], 1'b0, snapshot_copy[2:0]};
      INDEX_TOKENS:      read_value = snapshot_copy[STATUS_BITS + 0*32 +: 32];
      INDEX_BLOCKS:      read_value = snapshot_copy[STATUS_BITS + 1*32 +: 32];
      INDEX_DESCRIPTORS: read_value = snapshot_copy[STATUS_BITS + 2*32 +: 32];
      INDEX_RELEASES:    read_value = snapshot_copy[STATUS_BITS + 3*32 +: 32];
      INDEX_COMBINED:    read_value = snapshot_copy[STATUS_BITS + 4*32 +: 32];
    endcase
  end

  // The read data register follows every bus cycle, so it shows zero in
  // the data phase of anything but a read of a mapped register.
  assign read_phase  = address_phase & !address_error & !ahb_hwrite;
  assign read_enable = ahb_hready | !hresetn;

  tdq_clock_gate u_read_gate (
    .clk     (hclk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!hresetn)
      ahb_hrdata <= '0;
    else
      ahb_hrdata <= read_phase ? read_value : '0;
  end

  // ------------------------------------------------------------------
  // CTRL crossing, hclk to clk
  // ------------------------------------------------------------------

  tdq_cdc_handshake #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .SRC_SETTLE  (SLOW_SIDE_SETTLE),
    .DST_SETTLE  (FAST_SIDE_SETTLE)
  ) u_ctrl_crossing (
    .scan_en         (scan_en),
    .src_clk         (hclk),
    .src_rst_n       (hresetn),
    .src_valid       (ctrl_send),
    .src_data        (ctrl_send_data),
    .src_ready       (ctrl_ready),
    .src_resend_wait (ctrl_resend_wait),
    .dst_clk         (clk),
    .dst_rst_n       (core_reset_n),
    .dst_data        (ctrl_dispatch_hold),
    .dst_loaded      (ctrl_loaded)
  );

  // ------------------------------------------------------------------
  // Event counters, clk
  // ------------------------------------------------------------------

  assign events = {block_combined, token_released, descriptor_sent, block_taken, token_taken};

  // The upper half counts on a registered all-ones flag of the lower half,
  // so no carry runs over more than 16 bits and the count never skips.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    tdq_clock_gate u_counter_gate (
      .clk     (clk),
      .enable  (events[i] | !core_reset_n),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_reset_n) begin
        low      <= '0;
        high     <= '0;
        low_full <= 1'b0;
      end else begin
        low      <= low + 1'b1;
        low_full <= (low == 16'hFFFE);
        if (low_full)
          high <= high + 1'b1;
      end
    end

    assign counters[i] = {high, low};
  end

  // ------------------------------------------------------------------
  // Snapshot crossing, clk to hclk
  // ------------------------------------------------------------------

  assign status_word = {stored_slots, pending_tokens, dispatch_idle, store_empty, store_high};

  assign snapshot = {counters, status_word};

  // The clk side starts a new snapshot as soon as the last one is taken.
  tdq_cdc_handshake #(
    .WIDTH       (SNAPSHOT_BITS),
    .RESET_VALUE ('0),
    .SRC_SETTLE  (FAST_SIDE_SETTLE),
    .DST_SETTLE  (SLOW_SIDE_SETTLE)
  ) u_snapshot_crossing (
    .scan_en         (scan_en),
    .src_clk         (clk),
    .src_rst_n       (core_reset_n),
    .src_valid       (1'b1),
    .src_data        (snapshot),
    .src_ready       (),
    .src_resend_wait (),
    .dst_clk         (hclk),
    .dst_rst_n       (hresetn),
    .dst_data        (snapshot_copy),
    .dst_loaded      ()
  );

endmodule
