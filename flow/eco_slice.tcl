# ------------------------------------------------------------------
# eco_slice.tcl
# Metal-only patch on the routed slice, on its spare pool
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/corners.tcl

# ECO_START is the routed database of rev A, ECO_PATCH the patch that
# eco/eco_patch.py mapped onto its spare pool.
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints constraints/$design.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Slack before the patch
# ------------------------------------------------------------------

foreach scene $repair_corners {
  read_spef -corner $scene [file rootname $::env(ECO_START)].spef
}
puts "eco before: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"

# ------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------

source $::env(ECO_PATCH)

# every cell of rev A, fill included, with its master and place
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The flow holds the ports' nets and the tie nets with dont_touch, which
# also refuses a change of their pins, so the hold is lifted for the
# change alone.
proc eco_connect {term net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
}

proc eco_disconnect {term} {
  set net [$term getNet]
  if {$net eq "NULL"} return
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term disconnect
  $net setDoNotTouch $held
}

# Nets whose pins change lose their wires and are routed again.
set touched {}

if {[llength $eco_removed] > 0} {
  error "eco: a metal-only patch removes no cell, and this one names [llength $eco_removed]"
}

# Each patch gate is a spare. Its inputs leave their tie cell for the
# patch's nets, and its open output takes the patch's net. The spare
# keeps dont_touch once it is wired.
foreach entry [concat $eco_cells $eco_flops] {
  lassign $entry name master x y pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco: $name is no spare of $master"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] eq $net_name} continue
      dict set touched [$old getName] 1
      eco_disconnect $iterm
    }
    eco_connect $iterm [eco_net $net_name]
    dict set touched $net_name 1
  }
  $inst setDoNotTouch 1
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
puts "eco: [llength $eco_cells] spare gates and [llength $eco_flops] spare flops wired, [llength $eco_moves] pins moved, [llength $eco_unloaded] gates of rev A left unloaded"

# ------------------------------------------------------------------
# Cells against rev A
# ------------------------------------------------------------------

# A metal-only change keeps every cell, with its master, place and
# orientation.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend changed "cell count [dict size $start_cells] to [llength [$block getInsts]]"
}
if {[llength $changed] > 0} {
  error "eco: cells differ from rev A: [lrange $changed 0 10]"
}
puts "eco: [dict size $start_cells] cells, none added, removed, moved or resized"

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $work_dir/eco.congestion.rpt
detailed_route -output_drc $work_dir/eco.drc.rpt -verbose 1

check_wiring
puts "antenna: [check_antennas -report_file $work_dir/eco.antenna.rpt] nets over the rules"
global_connect
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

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
  puts "eco after at $scene: setup [sta::worst_slack -max -scene $scene] ps, hold [sta::worst_slack -min -scene $scene] ps"
}

# the patch's own paths, through the spares that it wired
set patched {}
foreach entry [concat $eco_cells $eco_flops] {
  lappend patched [lindex $entry 0]
}
close [open $work_dir/10_final.patch.rpt w]
foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -through [get_cells $patched] -group_path_count 5 -format end >> $work_dir/10_final.patch.rpt
  report_checks -path_delay min -scenes $scene -through [get_cells $patched] -group_path_count 5 -format end >> $work_dir/10_final.patch.rpt
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
