// ------------------------------------------------------------------
// scan_shifter.sv
// Shifts random patterns through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS     = 4,
  parameter int CHECK_BITS = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int length     [CHAINS];
  bit inverted   [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  bit pattern    [CHAINS][];

  task automatic read_chain_table();
    string table_file;
    int    file;
    int    index;
    int    flops;
    int    invert;
    for (int c = 0; c < CHAINS; c++)
      length[c] = -1;
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "SCAN FAIL: no chain table (+chains=FILE)");
    file = $fopen(table_file, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL: cannot open %s", table_file);

    // one line a chain: index, flops, and 1 where the chain inverts
    while ($fscanf(file, "%d %d %d", index, flops, invert) == 3) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "SCAN FAIL: chain %0d in %s is out of range", index, table_file);
      length[index]   = flops;
      inverted[index] = invert[0];
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1)
        $fatal(1, "SCAN FAIL: %s gives no length for chain %0d", table_file, c);
    end
  endtask

  // Bit k enters at the falling edge before rising edge k + 1 and must
  // leave, complemented where the chain inverts, at the falling edge
  // after rising edge k + length.
  initial begin
    int longest;
    int seed;
    int failed;
    scan_in = '0;
    done    = 1'b0;
    read_chain_table();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // patterns
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[length[c] + CHECK_BITS];
      for (int k = 0; k < length[c] + CHECK_BITS; k++)
        pattern[c][k] = 1'($urandom);
      mismatches[c] = 0;
      first_miss[c] = -1;
      if (length[c] > longest)
        longest = length[c];
    end

    // shift and compare
    for (int cycle = 0; cycle < longest + CHECK_BITS; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int k;
        k = cycle - length[c];
        if (k >= 0 && k < CHECK_BITS && scan_out[c] !== (pattern[c][k] ^ inverted[c])) begin
          mismatches[c]++;
          if (first_miss[c] < 0)
            first_miss[c] = k;
        end
        scan_in[c] = cycle < length[c] + CHECK_BITS ? pattern[c][cycle] : 1'b0;
      end
    end

    // verdict
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: %0d flops, %s, %0d bits checked, %0d wrong%s", c, length[c],
               inverted[c] ? "inverting" : "not inverting", CHECK_BITS, mismatches[c],
               first_miss[c] < 0 ? "" : $sformatf(", first at bit %0d", first_miss[c]));
      if (mismatches[c] > 0)
        failed++;
    end
    if (failed > 0)
      $error("SCAN FAIL: %0d of %0d chains shift wrongly", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d bits each, shifted without error", CHAINS, CHECK_BITS);
    done = 1'b1;
  end

endmodule
