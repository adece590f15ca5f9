# ------------------------------------------------------------------
# floorplan_top.tcl
# Die, slice row, south strip, taps and pins
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/pin_order.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $work_dir/synth/$design.v
link_design $design
read_constraints constraints/$design.func.sdc
check_constraints

# Setup repair in placement took the input buffers off two AHB-Lite
# address bits, which then met logic at the pin. The setting is kept in
# the database for every later stage.
set_opt_config -keep_port_buffers 1

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[lindex [$db getLibs] 0] getSites] 0] getName]
set site_width [expr {[[[lindex [$db getLibs] 0] findSite $site] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$db getLibs] 0] findSite $site] getHeight] / double($dbu)}]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The slices stand side by side in one row over the south strip, which
# holds the port registers under each slice and the shared logic in its
# middle. The die follows from the slice's own outline.
set slice_master [$db findMaster $blocks]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_pitch  [snap_down [expr {$slice_width + $slice_channel}] $slice_grid]

lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width  [snap_up [expr {2 * $side_margin + ($slices - 1) * $slice_pitch + $slice_width}] $site_width]
set slice_y    [expr {$margin_bottom + [snap_up [expr {$south_strip - $margin_bottom}] $row_height]}]
set die_height [snap_up [expr {$slice_y + $slice_height + $north_margin}] $row_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, slice pitch %.3f um, channels %.3f um" \
  $die_width $die_height $slice_pitch [expr {$slice_pitch - $slice_width}]]

# ------------------------------------------------------------------
# Slice row
# ------------------------------------------------------------------

set slice_x0 [snap $side_margin $slice_grid]
for {set s 0} {$s < $slices} {incr s} {
  set x [expr {$slice_x0 + $s * $slice_pitch}]
  place_macro -macro_name u_slice$s -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst u_slice$s] setPlacementStatus FIRM
}
check_macros

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

place_pin_file $pin_file

write_db $work_dir/1_floorplan.odb
