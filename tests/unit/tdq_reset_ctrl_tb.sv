// ------------------------------------------------------------------
// tdq_reset_ctrl_tb.sv
// Unit testbench of the core reset sequence
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tdq_reset_ctrl_tb;

  localparam real PERIOD       = 1.0;
  localparam int  MIN_LOW      = 8;
  localparam int  MAX_EDGES    = 40000;
  localparam int  LONG_PULSE   = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_enable;
  logic core_reset_n;
  logic slice_reset_n;

  always #(PERIOD / 2) clk = !clk;

  tdq_reset_ctrl u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_enable   (port_enable),
    .core_reset_n  (core_reset_n),
    .slice_reset_n (slice_reset_n)
  );

  // ------------------------------------------------------------------
  // Edge record
  // ------------------------------------------------------------------

  // sampled[t] is rst_n as the edge t takes it; the outputs are read in
  // the middle of the cycle that follows edge t.
  logic sampled [MAX_EDGES];
  logic enable_at [MAX_EDGES];
  logic core_at [MAX_EDGES];
  logic slice_at [MAX_EDGES];
  int   edges = 0;
  int   checks = 0;
  int   errors = 0;
  int   pulses = 0;
  int   minimum_pulses = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  always @(posedge clk) begin
    if (edges < MAX_EDGES)
      sampled[edges] = rst_n;
  end

  always @(negedge clk) begin
    if (edges < MAX_EDGES) begin
      enable_at[edges] = port_enable;
      core_at[edges]   = core_reset_n;
      slice_at[edges]  = slice_reset_n;
      edges++;
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // rst_n moves at a random point of the cycle, away from the edges
  task automatic pulse_low(real length_cycles, int high_cycles);
    real phase;
    phase = (real'($urandom_range(5, 95)) / 100.0) * PERIOD;
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    #(length_cycles * PERIOD);
    rst_n = 1'b1;
    pulses++;
    #(real'(high_cycles) * PERIOD);
  endtask

  // ------------------------------------------------------------------
  // Checks over the record
  // ------------------------------------------------------------------

  function automatic bit known(int t);
    return !$isunknown({enable_at[t], core_at[t], slice_at[t]});
  endfunction

  task automatic check_record(int first);
    int low_run;
    low_run = 0;
    for (int t = first; t < edges; t++) begin
      logic sync_last;
      logic sync_before;

      // outputs never unknown once the start-up reset has acted
      checks++;
      if (!known(t)) begin
        fail($sformatf("edge %0d: unknown output", t));
        continue;
      end

      // The synchronizer output after edge t is the sample of edge t-1, so
      // edge t itself sees the samples of edges t-2 and t-3.
      sync_last   = sampled[t-2];
      sync_before = sampled[t-3];

      // ports close one edge after the synchronizer falls
      checks++;
      if (!sync_last && enable_at[t])
        fail($sformatf("edge %0d: port_enable high one edge after the synchronizer fell", t));

      // ports open only behind the slices, two edges later
      checks++;
      if (enable_at[t] && !(core_at[t] && slice_at[t] && slice_at[t-1] && slice_at[t-2]))
        fail($sformatf("edge %0d: port_enable high while a reset is or was just asserted", t));

      // core reset asserts only behind closed ports
      checks++;
      if (core_at[t-1] && !core_at[t] && enable_at[t-1])
        fail($sformatf("edge %0d: core reset asserted while ports were open", t));

      // slices follow the core by one edge
      checks++;
      if (slice_at[t] !== core_at[t-1])
        fail($sformatf("edge %0d: slice reset does not follow the core reset", t));

      // core reset releases one edge after the synchronizer rises
      checks++;
      if (sync_last && !sync_before && !core_at[t])
        fail($sformatf("edge %0d: core reset not released one edge after the synchronizer", t));

      // a held reset brings every output low
      if (!sampled[t])
        low_run++;
      else
        low_run = 0;
      checks++;
      if (low_run >= 5 && (enable_at[t] || core_at[t] || slice_at[t]))
        fail($sformatf("edge %0d: outputs not all in reset after five low samples", t));
    end
  endtask

  // Exact edges for every pulse long enough to run the whole sequence,
  // with the outputs settled before it and after it.
  task automatic check_sequences(int first);
    for (int t = first; t < edges - 8; t++) begin
      int  fall;
      int  rise;
      int  length;
      int  core_low;
      bit  quiet;
      if (!(sampled[t-1] && !sampled[t]))
        continue;
      fall   = t + 1;
      length = 0;
      while (t + length < edges && !sampled[t + length])
        length++;
      rise  = t + length + 1;
      quiet = 1'b1;
      for (int k = 1; k <= 6; k++)
        if (!sampled[t-k])
          quiet = 1'b0;
      for (int k = 0; k < 5; k++)
        if (t + length + k >= edges || !sampled[t + length + k])
          quiet = 1'b0;
      if (length < LONG_PULSE || !quiet)
        continue;

      // fall: ports at fall+1, core at fall+2, slices at fall+3
      checks++;
      if (!(enable_at[fall] && !enable_at[fall+1] && core_at[fall+1] && !core_at[fall+2] &&
            slice_at[fall+2] && !slice_at[fall+3]))
        fail($sformatf("pulse at edge %0d: assertion order wrong", t));

      // rise: core at rise+1, slices at rise+2, ports at rise+4
      checks++;
      if (!(!core_at[rise] && core_at[rise+1] && !slice_at[rise+1] && slice_at[rise+2] &&
            !enable_at[rise+3] && enable_at[rise+4]))
        fail($sformatf("pulse at edge %0d: release order wrong", t));

      // at the minimum length the core reset lasts long enough for hclk
      if (length == MIN_LOW) begin
        minimum_pulses++;
        core_low = 0;
        for (int k = fall; k <= rise; k++)
          if (!core_at[k])
            core_low++;
        checks++;
        if (core_low < MIN_LOW - 2)
          fail($sformatf("pulse at edge %0d: core reset held only %0d edges", t, core_low));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin : main
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // power-up: rst_n low for the minimum time from an unknown state
    #(real'(MIN_LOW) * PERIOD);
    rst_n = 1'b1;
    #(10 * PERIOD);

    // the minimum length at random phases
    repeat (200)
      pulse_low(real'(MIN_LOW), $urandom_range(8, 20));

    // long and short pulses, back to back and spaced
    repeat (300)
      pulse_low(real'($urandom_range(1, 3000)) / 100.0, $urandom_range(0, 12));

    // long resets
    repeat (20)
      pulse_low(real'($urandom_range(20, 60)), $urandom_range(6, 30));

    #(10 * PERIOD);
    check_record(3 + MIN_LOW);
    check_sequences(3 + MIN_LOW);

    // the start-up reset alone
    checks++;
    if (!known(MIN_LOW + 2) || enable_at[MIN_LOW] || core_at[MIN_LOW] || slice_at[MIN_LOW])
      fail("outputs not in reset at the end of the power-up reset");

    $display("tdq_reset_ctrl_tb: %0d edges, %0d pulses, %0d checked at the minimum length, %0d checks, %0d errors",
             edges, pulses, minimum_pulses, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  initial begin : watchdog
    #(real'(MAX_EDGES) * PERIOD);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
