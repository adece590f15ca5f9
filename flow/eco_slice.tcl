# ------------------------------------------------------------------
# eco_slice.tcl
# Functional patch on the routed slice
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/corners.tcl

# ECO_START is the routed database of the frozen revision, ECO_PATCH the
# patch that eco/eco_patch.py computed from it.
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Slack before the patch
# ------------------------------------------------------------------

foreach scene $repair_corners {
  read_spef -corner $scene [file rootname $::env(ECO_START)].spef
}
puts "eco before: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"
report_tns

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------

source $::env(ECO_PATCH)

# places and cells of rev A, to count those that change
set start_place {}
set start_master {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set start_place [$inst getName] [$inst getLocation]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Nets whose pins change lose their wires and are routed again.
set touched {}

# The flow holds the ports' nets with dont_touch, which also refuses a
# new pin, so the hold is lifted for the connection alone.
proc eco_connect {term net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
}

proc eco_disconnect {term} {
  set net  [$term getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term disconnect
  $net setDoNotTouch $held
}

set added {}
foreach entry [concat $eco_cells $eco_flops] {
  lassign $entry name master x y pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot add $name of $master"
  }
  foreach {pin net_name} $pins {
    eco_connect [$inst findITerm $pin] [eco_net $net_name]
    dict set touched $net_name 1
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $units) - $width / 2}] [expr {round($y * $units) - $height / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}

foreach move $eco_moves {
  lassign $move inst_name pin from to
  if {$inst_name eq "port"} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $inst_name] findITerm $pin]
  }
  if {$term eq "NULL" || [[$term getNet] getName] ne $from} {
    error "eco: $inst_name/$pin is not on $from"
  }
  eco_disconnect $term
  eco_connect $term [eco_net $to]
  dict set touched $from 1
  dict set touched $to 1
}

foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
      eco_disconnect $iterm
    }
  }
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------
# New flops on the clock leaves and scan chains
# ------------------------------------------------------------------

# A new flop takes the clock leaf of the nearest flop of the bank
# arbiter, and follows the nearest flop of that leaf in its scan chain.
proc nearest {insts x y} {
  set best ""
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# the first pin on the scan path from a flop's output: a scan input, a
# buffer or inverter leading to one, or a scan output port
proc scan_entry {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [scan_entry $next] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

set arbiter_flops {}
foreach inst [$block getInsts] {
  if {[string match u_store.u_arbiter.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend arbiter_flops $inst
  }
}
if {[llength $arbiter_flops] == 0} {
  error "eco: the bank arbiter has no flops"
}

foreach entry $eco_flops {
  set inst [$block findInst [lindex $entry 0]]
  lassign [$inst getLocation] x y

  set leaf [[[nearest $arbiter_flops $x $y] findITerm CLK] getNet]
  eco_connect [$inst findITerm CLK] $leaf
  dict set touched [$leaf getName] 1

  set neighbours {}
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend neighbours $other
    }
  }
  set previous [nearest $neighbours $x $y]

  set link  [[$previous findITerm QN] getNet]
  set entry [scan_entry $link]
  if {$entry eq ""} {
    error "eco: no scan path leaves [$previous getName]"
  }
  set output [[$inst findITerm QN] getNet]
  eco_disconnect $entry
  eco_connect $entry $output
  eco_connect [$inst findITerm SI] $link
  eco_connect [$inst findITerm SE] [[$previous findITerm SE] getNet]
  foreach net [list $link $output [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  puts "eco: [$inst getName] on leaf [$leaf getName], after [$previous getName] in its scan chain"
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every input port keeps a buffer of its own in front of its logic, as
# timing repair gives it in the flow. A port that rev A left unread gets
# its buffer here, next to the pin.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![dict exists $touched [$net getName]]} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box  [$bterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name eco_b_port_[$bterm getName] -net_name eco_b_port_[$bterm getName]
  $net setDoNotTouch $held
  set buffer [[lindex [$net getITerms] 0] getInst]
  lappend added $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts "eco: port buffer [$buffer getName] on [$bterm getName]"
}

global_connect

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

# Fill is taken out only around the cells that move, so that they find
# free sites next to where they were put.
proc clear_fill {insts} {
  set window [expr {round(4.0 * $::units)}]
  set boxes {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend boxes [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]
  }
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach {x0 y0 x1 y1} $boxes {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  return $count
}

# Every other cell is locked, so that only the given ones move.
proc legalize {insts} {
  set movable {}
  foreach inst $insts {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

puts "eco: [clear_fill $added] fillers taken out"
legalize $added
check_placement -verbose

# ------------------------------------------------------------------
# Timing repair of the patched paths
# ------------------------------------------------------------------

# The nets that the patch left alone keep their extracted parasitics and
# the others are estimated from their placement. Repair may change only
# the new cells, the cells on the touched nets and those nets, so that
# the paths of rev A, some of which end within the margins, stay as
# they are.
set changeable {}
foreach inst $added {
  dict set changeable [$inst getName] 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    dict set changeable [[$iterm getInst] getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $changeable [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts "eco placed: setup $setup_slack ps, hold $hold_slack ps; [dict size $changeable] cells may change"

# Repair legalizes what it changes, and would shift the neighbours too,
# so every cell that it may not change is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changeable [$inst getName]]} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
if {$setup_slack < 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

# cells that repair added or resized
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $start_master $name]} {
    if {$inst ni $added} {
      lappend repaired $inst
    }
  } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [llength $repaired] cells added or resized by repair, [clear_fill $repaired] more fillers taken out"
legalize [concat $added $repaired]
check_placement -verbose
puts "eco repaired: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"

set moved {}
dict for {name place} $start_place {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    lappend moved $name
  }
}
puts "eco: [llength $moved] cells of rev A moved: [lrange $moved 0 20]"

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $work_dir/eco.congestion.rpt

# The edit is small, so routing keeps to the stage's own thread count.
detailed_route -output_drc $work_dir/eco.drc.rpt -verbose 1

check_wiring
puts "antenna: [check_antennas -report_file $work_dir/eco.antenna.rpt] nets over the rules"

# ------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db      $work_dir/10_final.odb
write_def     $work_dir/10_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $work_dir/10_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work_dir/10_final.spef
foreach scene $repair_corners {
  read_spef -corner $scene $work_dir/10_final.spef
}

puts "eco after: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"
foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $work_dir/10_final.$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $work_dir/10_final.$scene.rpt
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/10_final.$scene.rpt
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/10_final.$scene.rpt
  report_clock_skew -scenes $scene >> $work_dir/10_final.$scene.rpt
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
