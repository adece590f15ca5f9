# ------------------------------------------------------------------
# floorplan_slice.tcl
# Slice outline, store macros, rows, taps and pins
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

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[lindex [$db getLibs] 0] getSites] 0] getName]
set site_width [expr {[[[lindex [$db getLibs] 0] findSite $site] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$db getLibs] 0] findSite $site] getHeight] / double($dbu)}]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# ------------------------------------------------------------------
# Area after scan
# ------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same threshold after the floorplan,
# so the outline counts the scan flop's area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFH$size$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set banks      {}
set scale_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [$inst getName] }
    fakeram7_64x21 { lappend scale_rams [$inst getName] }
  }
}
if {[llength $banks] != 4 || [llength $scale_rams] != 1} {
  error "floorplan: expected four banks and one scale macro, found [llength $banks] and [llength $scale_rams]"
}
set bank_master [$db findMaster fakeram_256x64]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_width  [snap_up [expr {2 * $bank_width + $store_channel}] $site_width]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: a core height of $core_height um is not a whole number of rows"
}
set die_width   [expr {$margin_left + $core_width + $margin_right}]
set die_height  [expr {$margin_bottom + $core_height + $margin_top}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2 after scan, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------
# Store band
# ------------------------------------------------------------------

# Banks 0 and 1 stand on the west edge, mirrored so their pins face east,
# and banks 2 and 3 on the east edge with their pins facing west. The
# arbiter, queues and read muxes fill the channel between the pin edges.
set core_left   $margin_left
set core_right  [expr {$margin_left + $core_width}]
if {$store_band < 2 * $bank_height} {
  error "floorplan: a store band of $store_band um cannot hold two banks of $bank_height um"
}
set store_south [snap_up [expr {$margin_bottom + $south_band}] $macro_grid_y]
set store_north [snap_up [expr {$margin_bottom + $south_band + $store_band - $bank_height}] $macro_grid_y]

foreach bank $banks {
  if {![regexp {g_bank\\?\[(\d)} $bank -> index]} {
    error "floorplan: cannot tell the bank number of $bank"
  }
  set y [expr {$index % 2 == 0 ? $store_south : $store_north}]
  if {$index < 2} {
    place_macro -macro_name $bank -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name $bank -location [list [expr {$core_right - $bank_width}] $y] -orientation R0 -exact
  }
}

# The scale macro stands north of bank 1, its pins facing the channel.
lassign $macro_halo halo_x halo_y
set scale_y [snap_up [expr {$store_north + $bank_height + $halo_y}] $macro_grid_y]
place_macro -macro_name [lindex $scale_rams 0] -location [list $core_left $scale_y] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

place_pin_file $pin_file

write_db $work_dir/1_floorplan.odb
