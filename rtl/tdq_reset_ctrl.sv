// ------------------------------------------------------------------
// tdq_reset_ctrl.sv
// Core reset synchronizer and port enable sequence
// ------------------------------------------------------------------

module tdq_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic port_enable,
  output logic core_reset_n,
  output logic slice_reset_n
);

  logic reset_sync_n;
  logic reset_sync_delay_n;
  logic slice_reset_delay_n;

  // rst_n is taken through plain flops on both edges, so every output
  // below changes only on clk. The synchronizer needs no reset of its own.
  tdq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // These registers take no reset. While reset_sync_n is low they reach
  // their reset state within three edges from any start value.
  always_ff @(posedge clk) begin
    reset_sync_delay_n <= reset_sync_n;
  end

  // assert two edges after the synchronizer, release one edge after it
  always_ff @(posedge clk) begin
    core_reset_n <= reset_sync_n | reset_sync_delay_n;
  end

  // slices follow the core by one edge
  always_ff @(posedge clk) begin
    slice_reset_n <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    slice_reset_delay_n <= slice_reset_n;
  end

  // ports close first and open two edges after the slices leave reset
  always_ff @(posedge clk) begin
    port_enable <= reset_sync_n & core_reset_n & slice_reset_n & slice_reset_delay_n;
  end

endmodule
