// ------------------------------------------------------------------
// tdq_sram_256x64.sv
// Packet store bank, 256 words of 64 bits
// ------------------------------------------------------------------

module tdq_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro sees a clock edge only in a cycle in which it reads or
  // writes. Its chip enable stays connected, so it acts on the same
  // edges as before.
  logic gated_clk;

  tdq_macro_clock_gate u_gate (
    .clk    (clk),
    .enable (enable),
    .gclk   (gated_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
