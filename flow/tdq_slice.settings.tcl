# ------------------------------------------------------------------
# tdq_slice.settings.tcl
# Slice layout settings by stage
# ------------------------------------------------------------------

# Lengths in um

# ------------------------------------------------------------------
# Whole flow
# ------------------------------------------------------------------

# Placement depends on the thread count, so it is pinned.
set threads            4
set signal_layers      M2-M6
set clock_layers       M4-M6

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline is frozen. Its core height came from a starting utilization
# of 52%, counted as standard cells after scan plus macros over the core,
# and now stays as it is while the utilization follows the netlist. The
# width holds two banks and the channel between their pin edges.
set core_height        244.08
set store_channel      18.0
set core_margin        {1.08 1.08 1.296 1.296}

# Bands from south to north. The store band holds both bank rows on the
# macro grid below, with 1.2 um between them.
set south_band         35.0
set store_band         85.84

set macro_halo         {1.08 0.54}

# The SRAM pins are M4 squares of one track's width. A macro's pins meet
# the M4 tracks, and its edge a row boundary, only where it stands on a
# multiple of 2.16 um.
set macro_grid_y       2.16
set tap_distance       20
set tap_cell           TAPCELL_ASAP7_75t_L

set pin_file           flow/tdq_slice.pins

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width         0.018
set strap_layers       {M5 M6}
set strap_width        {0.12 0.288}
set strap_spacing      {0.072 0.096}
set strap_pitch        {5.4 5.4}
set strap_offset       {0.3 0.513}
set supply_pin_layer   M6

# M5 straps over the scale macro: width, spacing, pitch and offset
set scale_macro_strap  {0.12 0.072 1.35 0.3}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# clock, start and end of each chain
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

set place_density      0.62

# ------------------------------------------------------------------
# Spare pool
# ------------------------------------------------------------------

# Spares for a metal-only rev B, made after global placement and before
# the chains are stitched. Each master has a count within spare_reach of
# the bank arbiter's flop and a count spread over the south and combine
# bands. The kept store_high flop stands beside the same flop. The
# gates are SLVT: rev B can neither resize nor swap a cell, and its patch
# runs eight to eleven spares deep into the banks' addresses, which at
# 1.1 GHz missed setup by 62 ps on LVT spares (runs/gap_run_1). Hold
# buffers and flops stay LVT.
set spare_anchor       u_store.u_arbiter.read1_first
set spare_reach        15.0
set unread_flops       {u_store.store_high}
set spare_tie          TIELOx1_ASAP7_75t_L
set spare_tie_fanout   8
set spare_bands        {{1.5 2.0 52.5 34.0} {1.5 176.0 52.5 243.0}}

# Rev A repairs the paths whose ends rev B changes against this setup
# uncertainty in ps, the sign-off's 30 and a reserve for the patch. The
# ends are the clock pins of the banks, of the store's queue registers
# and clock gates that the grants steer, and of the arbiter's flop.
set revb_reserve {
  {
    u_store.g_bank*.u_sram.u_ram/clk
    u_store.commit*/CLK
    u_store.fill_valid*/CLK
    u_store.u_arbiter.read1_first*/CLK
    u_store.g_command*.u_queue.head*/CLK
    u_store.g_command*.u_queue.level*/CLK
    u_store.g_command*.u_queue.read_pointer*/CLK
    u_store.g_command*.u_queue.u_head_gate.u_icg/CLK
    u_store.u_write_queue.head*/CLK
    u_store.u_write_queue.level*/CLK
    u_store.u_write_queue.read_pointer*/CLK
    u_store.u_write_queue.write_pointer*/CLK
    u_store.u_write_queue.stored_valid*/CLK
    u_store.u_write_queue.u_head_gate.u_icg/CLK
    u_store.u_write_queue.g_entry*.u_gate.u_icg/CLK
  }
  150
}

#                        master              arbiter  bands
set spare_pool {
                         INVx1_ASAP7_75t_SL      32      4
                         INVx4_ASAP7_75t_SL      20      2
                         BUFx2_ASAP7_75t_SL       6      2
                         BUFx4_ASAP7_75t_SL       4      2
                         NAND2x1_ASAP7_75t_SL    18      4
                         NAND2x2_ASAP7_75t_SL     8      2
                         NOR2x1_ASAP7_75t_SL     18      4
                         NOR2x2_ASAP7_75t_SL      8      2
                         AND2x2_ASAP7_75t_SL     50      4
                         AND2x4_ASAP7_75t_SL     12      2
                         OR2x2_ASAP7_75t_SL      36      4
                         XOR2x1_ASAP7_75t_SL      8      2
                         XNOR2x1_ASAP7_75t_SL     8      2
                         AOI21x1_ASAP7_75t_SL    12      4
                         OAI21x1_ASAP7_75t_SL    18      4
                         AOI22x1_ASAP7_75t_SL     8      4
                         OAI22x1_ASAP7_75t_SL     6      4
                         HB1xp67_ASAP7_75t_L      8      4
                         SDFHx1_ASAP7_75t_L       4      4
}

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------

set slew_margin        10
set cap_margin         10
set max_displacement   {20 5}
set layer_adjustment   0.25

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Times in ps. The flops' own threshold gives the tree's buffers, and the
# slew aim at the slow corner keeps every clock pin under the typical
# corner's 60 ps.
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_slew     60
set clock_max_skew     30

# The root buffer is named. Left to choose, the tree builder rooted the
# tree of the gated SRAM clocks on a BUFx4 with a single load and added
# two levels, 60 ps of latency at SS.
set clock_root_buffer  BUFx24_ASAP7_75t_L
set scan_enable        scan_en

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The top reads hold inside a slice a few ps worse than the slice alone,
# so hold is repaired with a margin at both corners.
set repair_corners     {slow fast}
set setup_margin       10
set hold_margin        10
set port_buffer        BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Capacity held back on each signal layer for the detailed router. The
# congestion lies in the store channel and is vertical, where M3 and M5
# carry the traffic past the banks, so those two keep more of their
# tracks. M2 is held back for access to the cells' pins.
set route_adjustments  {M2 0.5 M3 0.15 M4 0.25 M5 0.15 M6 0.25}
set global_route_hold  1

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# Routing runs on eight threads, and starts only with setup on the global
# routes within this slack.
set route_threads      8
set route_start_slack  -10

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

# Each gap takes fill of its neighbours' threshold, so every threshold in
# use needs its own filler cells.
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set finish_start       9_detail_route
