// ------------------------------------------------------------------
// tdq_cdc_handshake.sv
// Toggle handshake carrying a held word between clocks
// ------------------------------------------------------------------

module tdq_cdc_handshake #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int               SRC_SETTLE  = 4,
  parameter int               DST_SETTLE  = 4
) (
  input  logic             scan_en,

  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_resend_wait,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_loaded
);

  // A reset of either side closes the handshake on both sides. After its
  // own side leaves that state, each side waits SRC_SETTLE or DST_SETTLE
  // cycles before it starts or captures a transfer, so that a request or
  // acknowledge still in flight from before the reset has drained. Each
  // must be at least 3 plus 4 times the ratio of the other period to its
  // own.
  localparam int SETTLE_BITS = 4;

  logic                   src_reset_held_n;
  logic                   dst_reset_seen_n;
  logic                   src_link_n;
  logic [SETTLE_BITS-1:0] src_settle;
  logic                   src_req;
  logic                   src_ack;
  logic                   src_resend;
  logic                   src_idle;
  logic                   src_start;
  logic                   src_hold_clk;
  logic [WIDTH-1:0]       src_hold;

  logic                   dst_reset_held_n;
  logic                   src_reset_seen_n;
  logic                   dst_link_n;
  logic [SETTLE_BITS-1:0] dst_settle;
  logic                   dst_req;
  logic                   dst_ack;
  logic                   dst_capture;
  logic                   dst_data_clk;

  // ------------------------------------------------------------------
  // Source side
  // ------------------------------------------------------------------

  // own reset from a flop, for the destination's synchronizer
  always_ff @(posedge src_clk) begin
    src_reset_held_n <= src_rst_n;
  end

  tdq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_dst_reset_sync (
    .clk      (src_clk),
    .rst_n    (1'b1),
    .async_in (dst_reset_held_n),
    .sync_out (dst_reset_seen_n)
  );

  tdq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (src_clk),
    .rst_n    (1'b1),
    .async_in (dst_ack),
    .sync_out (src_ack)
  );

  assign src_link_n = src_rst_n & dst_reset_seen_n;

  always_ff @(posedge src_clk) begin
    if (!src_link_n)
      src_settle <= SETTLE_BITS'(SRC_SETTLE);
    else if (src_settle != '0)
      src_settle <= src_settle - 1'b1;
  end

  // Start when the last request has been acknowledged. The ready outputs
  // leave out src_rst_n, so no path runs from that input to them; while
  // it is low the user is in reset as well.
  assign src_idle        = dst_reset_seen_n & (src_settle == '0) & (src_req == src_ack);
  assign src_start       = src_rst_n & src_idle & (src_resend | src_valid);
  assign src_ready       = src_idle & !src_resend;
  assign src_resend_wait = src_resend & !src_idle;

  // request toggle and resend after reset
  always_ff @(posedge src_clk) begin
    if (!src_link_n) begin
      src_req    <= 1'b0;
      src_resend <= 1'b1;
    end else if (src_start) begin
      src_req    <= !src_req;
      src_resend <= 1'b0;
    end
  end

  // held word, stable while the request is open
  if (WIDTH >= 8) begin : g_src_gate
    tdq_clock_gate u_hold_gate (
      .clk     (src_clk),
      .enable  (src_start),
      .scan_en (scan_en),
      .gclk    (src_hold_clk)
    );

    always_ff @(posedge src_hold_clk) begin
      src_hold <= src_data;
    end
  end else begin : g_src_plain
    assign src_hold_clk = src_clk;

    always_ff @(posedge src_hold_clk) begin
      if (src_start)
        src_hold <= src_data;
    end
  end

  // ------------------------------------------------------------------
  // Destination side
  // ------------------------------------------------------------------

  always_ff @(posedge dst_clk) begin
    dst_reset_held_n <= dst_rst_n;
  end

  tdq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_src_reset_sync (
    .clk      (dst_clk),
    .rst_n    (1'b1),
    .async_in (src_reset_held_n),
    .sync_out (src_reset_seen_n)
  );

  tdq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (dst_clk),
    .rst_n    (1'b1),
    .async_in (src_req),
    .sync_out (dst_req)
  );

  assign dst_link_n = dst_rst_n & src_reset_seen_n;

  always_ff @(posedge dst_clk) begin
    if (!dst_link_n)
      dst_settle <= SETTLE_BITS'(DST_SETTLE);
    else if (dst_settle != '0)
      dst_settle <= dst_settle - 1'b1;
  end

  // capture on a new request
  assign dst_capture = dst_link_n & (dst_settle == '0) & (dst_req != dst_ack);

  always_ff @(posedge dst_clk) begin
    if (!dst_link_n)
      dst_ack <= 1'b0;
    else if (dst_capture)
      dst_ack <= dst_req;
  end

  // a word has arrived since the destination's own reset
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n)
      dst_loaded <= 1'b0;
    else if (dst_capture)
      dst_loaded <= 1'b1;
  end

  // captured word
  if (WIDTH >= 8) begin : g_dst_gate
    tdq_clock_gate u_data_gate (
      .clk     (dst_clk),
      .enable  (dst_capture | !dst_rst_n),
      .scan_en (scan_en),
      .gclk    (dst_data_clk)
    );

    always_ff @(posedge dst_data_clk) begin
      if (!dst_rst_n)
        dst_data <= RESET_VALUE;
      else
        dst_data <= src_hold;
    end
  end else begin : g_dst_plain
    assign dst_data_clk = dst_clk;

    always_ff @(posedge dst_data_clk) begin
      if (!dst_rst_n)
        dst_data <= RESET_VALUE;
      else if (dst_capture)
        dst_data <= src_hold;
    end
  end

endmodule
