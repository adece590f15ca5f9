// ------------------------------------------------------------------
// tdq_sram_clock_bind.sv
// Macro clock edges checked against chip enables
// ------------------------------------------------------------------

package tdq_sram_clock_pkg;

  int     macros;
  longint enabled_cycles;
  longint edges;
  longint misses;
  longint extra_edges;
  longint unknown_cycles;
  longint unknown_edges;
  bit     reported;

endpackage

module tdq_sram_clock_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  import tdq_sram_clock_pkg::*;

  longint  enabled_cycles_here;
  longint  edges_here;
  longint  misses_here;
  longint  extra_edges_here;
  longint  unknown_edges_here;
  longint  edges_at_window_start;
  longint  unknown_at_window_start;
  longint  cycle_edges;
  longint  cycle_unknown_edges;
  realtime clk_rise;
  realtime gated_rise;
  logic    enable_at_edge;
  bit      edge_seen;

  initial begin
    macros++;
    enabled_cycles_here     = 0;
    edges_here              = 0;
    misses_here             = 0;
    extra_edges_here        = 0;
    unknown_edges_here      = 0;
    edges_at_window_start   = 0;
    unknown_at_window_start = 0;
    clk_rise                = -1.0;
    gated_rise              = -2.0;
    edge_seen               = 1'b0;
  end

  // Chip enable as the gate's latch holds it at the edge
  always @(posedge clk) begin
    clk_rise       = $realtime;
    enable_at_edge = enable;
    edge_seen      = 1'b1;
  end

  // A rise to X before reset is counted apart from real edges
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      gated_rise = $realtime;
      edges_here++;
      edges++;
    end else begin
      unknown_edges_here++;
      unknown_edges++;
    end
  end

  // Judge each cycle at the falling edge
  // Every macro clock edge since the last falling edge belongs to this
  // cycle, so the count is the same whichever of the two rising edges at
  // one time step the simulator takes first.
  always @(negedge clk) begin
    cycle_edges             = edges_here - edges_at_window_start;
    cycle_unknown_edges     = unknown_edges_here - unknown_at_window_start;
    edges_at_window_start   = edges_here;
    unknown_at_window_start = unknown_edges_here;

    if (edge_seen) begin
      if ($isunknown(enable_at_edge)) begin
        unknown_cycles++;
      end else if (cycle_unknown_edges != 0) begin
        misses_here++;
        misses++;
        $error("SRAM CLOCK: %m macro clock went to X at %0t with enable %b",
               clk_rise, enable_at_edge);
      end else if (enable_at_edge) begin
        enabled_cycles_here++;
        enabled_cycles++;
        if (cycle_edges != 1 || gated_rise != clk_rise) begin
          misses_here++;
          misses++;
          $error("SRAM CLOCK: %m enabled at %0t with %0d macro clock edges, last at %0t",
                 clk_rise, cycle_edges, gated_rise);
        end
      end else if (cycle_edges != 0) begin
        extra_edges_here++;
        extra_edges++;
        $error("SRAM CLOCK: %m not enabled at %0t but got %0d macro clock edges",
               clk_rise, cycle_edges);
      end
    end else if (cycle_edges != 0 || cycle_unknown_edges != 0) begin
      extra_edges_here++;
      extra_edges++;
      $error("SRAM CLOCK: %m got %0d macro clock edges before its first clock edge",
             cycle_edges + cycle_unknown_edges);
    end
  end

  // Totals over every bound macro, printed once
  // The totals follow the bench's verdict line, which must stay the last
  // line of a passing run, so they are printed only on request or after
  // a fault.
  final begin
    if ($test$plusargs("sram_clock_detail"))
      $display("SRAM CLOCK: %m %0d enabled cycles, %0d edges, %0d misses, %0d extra edges",
               enabled_cycles_here, edges_here, misses_here, extra_edges_here);
    if (!reported && ($test$plusargs("sram_clock_summary") || misses != 0 || extra_edges != 0)) begin
      reported = 1'b1;
      $display("SRAM CLOCK: %0d macros, %0d enabled cycles, %0d edges, %0d misses, %0d extra edges, %0d cycles with unknown enable, %0d unknown edges",
               macros, enabled_cycles, edges, misses, extra_edges, unknown_cycles, unknown_edges);
    end
  end

endmodule

// ------------------------------------------------------------------
// Binds
// ------------------------------------------------------------------

bind tdq_sram_256x64 tdq_sram_clock_check u_clock_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);

bind tdq_sram_64x21 tdq_sram_clock_check u_clock_check (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
