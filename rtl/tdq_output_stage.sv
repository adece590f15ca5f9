// ------------------------------------------------------------------
// tdq_output_stage.sv
// Two-entry output stage fed from slice buffers
// ------------------------------------------------------------------

module tdq_output_stage
  import tdq_pkg::*;
#(
  parameter int SLICE_WIDTH  = 64,
  parameter int SIDE_WIDTH   = 21,
  parameter int BUFFER_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          port_enable,

  input  logic                          push,
  input  logic [SLICES*SLICE_WIDTH-1:0] slice_data,
  input  logic [SIDE_WIDTH-1:0]         side_in,
  output logic                          pop,

  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [SLICES*SLICE_WIDTH-1:0] out_data,
  output logic [SIDE_WIDTH-1:0]         out_side,
  output logic                          transfer
);

  localparam int KNOWN_BITS = $clog2(BUFFER_DEPTH + 1);

  // ----------------------------------------------------------------
  // Slice buffer level and pop
  // ----------------------------------------------------------------

  // The level is learnt from the registered push of one slice, so it
  // lags the buffer and never overstates it. A pop is issued only when
  // the stage will have a free entry at the edge the slices sample it.
  logic                  push_q;
  logic [KNOWN_BITS-1:0] known_q;
  logic [1:0]            count_q;
  logic                  pop_q;
  logic                  valid_q;

  logic [KNOWN_BITS-1:0] known_next;
  logic [1:0]            count_next;
  logic                  pop_next;

  assign transfer   = valid_q & out_ready;
  assign known_next = known_q + KNOWN_BITS'(push_q) - KNOWN_BITS'(pop_q);
  assign count_next = count_q + 2'(pop_q) - 2'(transfer);
  assign pop_next   = (known_next != '0) & (count_next < 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q  <= 1'b0;
      known_q <= '0;
      count_q <= '0;
      pop_q   <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      push_q  <= push;
      known_q <= known_next;
      count_q <= count_next;
      pop_q   <= pop_next;
      valid_q <= port_enable & (count_next != '0);
    end
  end

  assign pop       = pop_q;
  assign out_valid = valid_q;

  // ----------------------------------------------------------------
  // Entry movement
  // ----------------------------------------------------------------

  // The head entry drives the port straight from its flops, and the
  // spare entry holds a second beat while the port stalls. Each slice
  // region keeps its own copy of the two occupancy flags, so the ready
  // input reaches only these flags and two clock gate enables there.
  function automatic logic head_load(logic head, logic spare, logic moved, logic captured);
    return (!head | moved) & (spare | captured);
  endfunction

  function automatic logic spare_load(logic head, logic spare, logic moved, logic captured);
    return captured & head & (!moved | spare);
  endfunction

  // ----------------------------------------------------------------
  // Entries under each slice
  // ----------------------------------------------------------------

  // The data select takes its own copies of the spare flag, one for
  // every 32 bits, so the flag that feeds the gate enables stays light.
  localparam int SELECT_COPIES = (SLICE_WIDTH + 31) / 32;

  for (genvar s = 0; s < SLICES; s++) begin : g_region
    logic                     head_q;
    logic                     spare_q;
    logic [SELECT_COPIES-1:0] select_q;
    logic                     head_clk;
    logic                     spare_clk;
    logic [SLICE_WIDTH-1:0]   head_data_q;
    logic [SLICE_WIDTH-1:0]   spare_data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q   <= 1'b0;
        spare_q  <= 1'b0;
        select_q <= '0;
      end else begin
        head_q   <= count_next != '0;
        spare_q  <= count_next == 2'd2;
        select_q <= {SELECT_COPIES{count_next == 2'd2}};
      end
    end

    tdq_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_load(head_q, spare_q, transfer, pop_q)),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    tdq_clock_gate u_spare_gate (
      .clk     (clk),
      .enable  (spare_load(head_q, spare_q, transfer, pop_q)),
      .scan_en (scan_en),
      .gclk    (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      for (int b = 0; b < SLICE_WIDTH; b++)
        head_data_q[b] <= select_q[b / 32] ? spare_data_q[b] : slice_data[s*SLICE_WIDTH + b];
    end

    always_ff @(posedge spare_clk) begin
      spare_data_q <= slice_data[s*SLICE_WIDTH +: SLICE_WIDTH];
    end

    assign out_data[s*SLICE_WIDTH +: SLICE_WIDTH] = head_data_q;
  end

  // ----------------------------------------------------------------
  // Side entries in the middle of the strip
  // ----------------------------------------------------------------

  logic                  side_head_q;
  logic                  side_spare_q;
  logic                  side_head_load;
  logic                  side_spare_load;
  logic [SIDE_WIDTH-1:0] side_head_data_q;
  logic [SIDE_WIDTH-1:0] side_spare_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_head_q  <= 1'b0;
      side_spare_q <= 1'b0;
    end else begin
      side_head_q  <= count_next != '0;
      side_spare_q <= count_next == 2'd2;
    end
  end

  assign side_head_load  = head_load(side_head_q, side_spare_q, transfer, pop_q);
  assign side_spare_load = spare_load(side_head_q, side_spare_q, transfer, pop_q);

  if (SIDE_WIDTH >= 8) begin : g_side_gated
    logic side_head_clk;
    logic side_spare_clk;

    tdq_clock_gate u_side_head_gate (
      .clk     (clk),
      .enable  (side_head_load),
      .scan_en (scan_en),
      .gclk    (side_head_clk)
    );

    tdq_clock_gate u_side_spare_gate (
      .clk     (clk),
      .enable  (side_spare_load),
      .scan_en (scan_en),
      .gclk    (side_spare_clk)
    );

    always_ff @(posedge side_head_clk) begin
      side_head_data_q <= side_spare_q ? side_spare_data_q : side_in;
    end

    always_ff @(posedge side_spare_clk) begin
      side_spare_data_q <= side_in;
    end
  end else begin : g_side_plain
    always_ff @(posedge clk) begin
      if (side_head_load)
        side_head_data_q <= side_spare_q ? side_spare_data_q : side_in;
      if (side_spare_load)
        side_spare_data_q <= side_in;
    end
  end

  assign out_side = side_head_data_q;

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Reset may be unknown in the first cycles of a four-state run, so the
  // checks are off until it is a clean one.
  buffer_level_range: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    known_q <= KNOWN_BITS'(BUFFER_DEPTH)
  );

  stage_not_overfilled: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop_q && count_q == 2'd2 && !transfer)
  );

endmodule
