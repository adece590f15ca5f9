// ------------------------------------------------------------------
// tdq_bank_arbiter.sv
// Bank grants for one write and two reads
// ------------------------------------------------------------------

module tdq_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write_valid,
  input  logic [1:0] write_bank,
  input  logic       write_queue_full,
  input  logic       store_high,

  input  logic       read0_valid,
  input  logic [1:0] read0_bank,
  input  logic       read1_valid,
  input  logic [1:0] read1_bank,

  output logic       write_grant,
  output logic       read0_grant,
  output logic       read1_grant
);

  // ----------------------------------------------------------------
  // Bank matches
  // ----------------------------------------------------------------

  logic read_conflict;
  logic write_meets_read0;
  logic write_meets_read1;

  assign read_conflict     = read0_valid & read1_valid & (read0_bank == read1_bank);
  assign write_meets_read0 = write_valid & read0_valid & (write_bank == read0_bank);
  assign write_meets_read1 = write_valid & read1_valid & (write_bank == read1_bank);

  // ----------------------------------------------------------------
  // Grants
  // ----------------------------------------------------------------

  logic read1_first;
  logic write_first;

  assign write_first = 1'b1;

  assign write_grant = write_valid & (write_first | ~(write_meets_read0 | write_meets_read1));
  assign read0_grant = read0_valid & ~(write_meets_read0 & write_grant) & ~(read_conflict & read1_first);
  assign read1_grant = read1_valid & ~(write_meets_read1 & write_grant) & ~(read_conflict & ~read1_first);

  // ----------------------------------------------------------------
  // Read priority toggle
  // ----------------------------------------------------------------

  // The toggle flips only when one of two reads on the same bank was served,
  // so a read that lost to the write keeps its turn.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read1_first <= 1'b0;
    else if (read_conflict & (read0_grant | read1_grant))
      read1_first <= ~read1_first;
  end

endmodule
