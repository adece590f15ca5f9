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

# The core height follows from the utilization, counted as standard cells
# after scan plus macros over the core. The width holds two banks and the
# channel between their pin edges.
set utilization        0.52
set store_channel      18.0
set core_margin        {1.08 1.08 1.296 1.296}

# bands from south to north
set south_band         35.0
set store_band         84.0

set macro_halo         {1.08 0.54}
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
# Detailed placement
# ------------------------------------------------------------------

set slew_margin        10
set cap_margin         10
set max_displacement   {20 5}
set layer_adjustment   0.25
