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

# The slice's abstract and timing model from its own flow
set blocks             tdq_slice
set block_views        [list build/flow/tdq_slice/tdq_slice.lef build/flow/tdq_slice/tdq_slice.$corner.lib]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set slices             8
set slice_channel      12.0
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

set rail_width         0.018
set strap_layers       {M5 M6 M7 M8 M9}
set strap_width        {0.12 0.288 0.544 1.6 1.6}
set strap_spacing      {0.072 0.096 4.856 23.4 23.4}
set strap_pitch        {5.4 5.4 10.8 50.0 50.0}
set strap_offset       {0.3 0.513 2.428 24.2 24.2}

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
