# ------------------------------------------------------------------
# sumbing_tdq.settings.tcl
# Top-level layout settings by stage
# ------------------------------------------------------------------

# Lengths in um

# ------------------------------------------------------------------
# Whole flow
# ------------------------------------------------------------------

# Placement depends on the thread count, so it is pinned.
set threads            4
set signal_layers      M2-M7
set clock_layers       M4-M7

# The routed slice's abstract and timing models from its own flow, one
# file a corner. BLOCK_DIR may name a folder that holds a copy of them.
set blocks             tdq_slice
set block_dir          [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/flow/tdq_slice"}]
set block_libs         [dict create]
foreach view_corner {slow typical fast} {
  dict set block_libs $view_corner $block_dir/tdq_slice.$view_corner.lib
}
set block_views        [list $block_dir/tdq_slice.lef [dict get $block_libs $corner]]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The slice's pins on M3 and M5 meet the top's tracks only where the
# slice stands on a multiple of both pitches (0.036 and 0.048 um), so
# its position and pitch are rounded down to that grid.
set slices             8
set slice_channel      12.0
set slice_grid         0.144
set side_margin        12.0
set south_strip        25.0
set north_margin       2.0
set core_margin        {1.08 1.08 1.296 1.296}

# Rows are cut half a channel wide around the slices, which leaves the
# channels and the margins beside the end slices without rows.
set macro_halo         {6.0 1.08}
set row_min_width      14.0
set tap_distance       20
set tap_cell           TAPCELL_ASAP7_75t_L

set pin_file           flow/sumbing_tdq.pins

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# The slices draw nine tenths of the die's current through their M6 pins.
# M8 straps 2 um wide every 12.5 um per rail, with M7 straps every 5.4 um
# per rail over the slices, keep the drop between the bumps and the slices'
# pins near half of the top's share.
set rail_width         0.018
set strap_layers       {M5 M6 M7 M8 M9}
set strap_width        {0.12 0.288 0.544 2.0 2.0}
set strap_spacing      {0.072 0.096 4.856 4.25 23.0}
set strap_pitch        {5.4 5.4 10.8 12.5 50.0}
set strap_offset       {0.3 0.513 2.428 5.2 24.0}
set slice_strap        {M7 0.544 2.156 5.4 2.428}

# Vias between strap layers, with the cut pitches that keep the decks'
# via spacing above M6
set strap_connections  {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}

# The M9 straps are the die's supply pins, and each rail's bumps stand
# 50 um apart on them.
set supply_pin_layer   M9

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Chains 0 to 3 run through the slices and then through the top's clk
# flops. Chain 4 holds the hclk flops.
set scan_chains {
  {clk  u_slice7/scan_out[0] scan_out[0]}
  {clk  u_slice7/scan_out[1] scan_out[1]}
  {clk  u_slice7/scan_out[2] scan_out[2]}
  {clk  u_slice7/scan_out[3] scan_out[3]}
  {hclk scan_in[4]           scan_out[4]}
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

set place_density      0.55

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

# Times in ps. Each slice clock pin is a sink whose model gives the
# slice's own insertion delay, which the tree balances against the top's
# registers.
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_slew     60
set clock_max_skew     30
set scan_enable        scan_en

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Every input port needs about 45 ps of hold delay at the fast corner,
# which the 5% derates open between the port's reference register and
# its own, so the kit's hold buffers are freed. Sign-off reads the top's
# hold as the flow does, and a larger margin only stacks buffers where
# two input paths meet ahead of a register.
set repair_corners     {slow fast}
set setup_margin       10
set hold_margin        3
set repair_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Capacity held back on each signal layer for the detailed router
set route_adjustments  {M2 0.5 M3 0.15 M4 0.25 M5 0.15 M6 0.25 M7 0.15}

# Hold is not repaired on the global routes. Their clock wires put the
# top's registers 67 ps and the slice clock pins 40 ps later at the fast
# corner than the routed layout of release 1.0 does, so a repair there
# buffers paths that meet hold once routed. The placement estimate errs
# by 18.7 ps and 15.7 ps, nearly alike at both ends of a path, and the
# last repair runs on the extracted routes.
set global_route_hold  0

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

# Routing runs on eight threads, and starts only with setup on the global
# routes within this slack, as in the slice. The repair at global route
# leaves the top a few ps from met, and routing and hold recovery moved
# its setup by less than 6 ps, so a deeper miss there is a failed repair
# that later stages would not mend.
set route_threads      8
set route_start_slack  -10

# ------------------------------------------------------------------
# Hold recovery
# ------------------------------------------------------------------

# Times in ps. A cell that hold repair inserted (named hold<n>) is taken
# out only where every path through it keeps the hold margin plus the
# guard without it, at both corners. Where the driver ahead of it has other
# loads, their setup slack must also exceed the setup margin plus the
# setup guard, because they take on the wire behind the removed cell.
set recovery_names       hold*
set recovery_guard       5
set recovery_setup_guard 10

# The last repair aims past the flow's margin. The flow times both
# corners in one session, and its port budgets count from another
# register than the sign-off's, which read the worst input end 3.2 ps
# lower at FF.
set recovery_hold_margin 7

# Flat timing across both levels counts the input budgets from a slice
# register about 21 ps earlier at SS than the top's reference, and about
# 10 ps earlier at FF, so input ends are given that much hold slack, in
# ps, at each corner.
set flat_input_margin    {slow 22 fast 14}

# Flat timing reads a path that a slice launches into the top earlier at
# FF than the flow does against the slice's view, since the view's clock
# pin load slows the leaf buffer that drives the slice's clock pin, and
# the flow times both corners in one session: combine stage register
# spare_data_q[60] of region 3 read +12.4 ps in the flow and -2.2 ps flat.
# Ends launched by these blocks get this hold slack, in ps, at FF.
set flat_blocks          {tdq_slice}
set flat_block_margin    {fast 20}
# Flat timing counts the output budgets from a slice register, which the
# slices' trees clock about 30 ps later at FF than the top's own reference
# (335.7 against 305.8 ps on release 1.3's first top): output
# egr0_data[75] read +38.6 ps of hold at FF in the top's sign-off and
# -1.2 ps flat, and 19 egress data outputs missed flat; 30 outputs read
# under 40 ps in the sign-off and 599 under 50. Output ends get this
# hold slack, in ps, at FF.
set flat_output_margin   {fast 42}
array set flat_hold_cells {small HB1xp67_ASAP7_75t_R large HB2xp67_ASAP7_75t_R}

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set finish_start       9_hold_recovery
