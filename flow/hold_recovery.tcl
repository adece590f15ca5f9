# ------------------------------------------------------------------
# hold_recovery.tcl
# Surplus hold cells taken out on extracted parasitics
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/corners.tcl

set ::clock_tree_built 1
set stage_start [clock seconds]
set step_start  $stage_start

proc step_done {name} {
  set now [clock seconds]
  puts "hold recovery: $name took [expr {$now - $::step_start}] s"
  set ::step_start $now
}

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

proc extract_routed {name} {
  global work_dir platform repair_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work_dir/9_hold_recovery.$name.spef
  foreach scene $repair_corners {
    read_spef -corner $scene $work_dir/9_hold_recovery.$name.spef
  }
}

# The port budgets measure the tree when the constraints are read, and
# the timer keeps each net's reduced model from then on, so the
# parasitics are read on both sides of the constraints.
read_db $work_dir/9_detail_route.odb
set block [ord::get_db_block]
extract_routed routed
read_constraints constraints/$design.func.sdc
set_propagated_clock [all_clocks]
foreach scene $repair_corners {
  read_spef -corner $scene $work_dir/9_hold_recovery.routed.spef
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The shift paths between neighbouring flops keep the cells that repair
# gave them, so the scan enable is freed as it was for the repair.
unset_case_analysis [get_ports $scan_enable]

# ------------------------------------------------------------------
# Paths through a cell
# ------------------------------------------------------------------

proc hold_path {cell scene} {
  lindex [find_timing_paths -through [get_pins $cell/Y] -path_delay min -scenes $scene] 0
}

# Hold slack of the worst path through a cell at each corner, less the
# cell's own delay on that path. Empty where no hold check is reached.
proc slack_without {cell} {
  set worst ""
  foreach scene $::repair_corners {
    set path [hold_path $cell $scene]
    if {$path eq ""} {
      return ""
    }
    foreach point [get_property $path points] {
      switch [get_full_name [get_property $point pin]] \
        $cell/A { set input  [get_property $point arrival] } \
        $cell/Y { set output [get_property $point arrival] }
    }
    set slack [expr {[get_property $path slack] - ($output - $input)}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc setup_slack {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max -scenes slow] 0]
  expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

set interfaces {
  "dispatch inputs" "combine inputs" "egress inputs" "routing inputs"
  "descriptor inputs" "AHB-Lite inputs" "scan inputs" "scan enable inputs"
  "dispatch outputs" "combine outputs" "egress outputs" "routing outputs"
  "descriptor outputs" "AHB-Lite outputs" "scan outputs"
  "slice to top" "top to slice" "top registers, clk" "top registers, hclk"
  "scan shift, clk" "scan shift, hclk" "untimed"
}

proc port_group {name} {
  switch -glob -- $name {
    disp_*   { return dispatch }
    comb_*   { return combine }
    egr*     { return egress }
    route_*  { return routing }
    desc_*   { return descriptor }
    ahb_*    -
    hresetn  { return AHB-Lite }
    scan_en  { return "scan enable" }
    scan_*   { return scan }
    default  { return other }
  }
}

# A cell counts under the interface of its worst hold path at the fast
# corner, from the start and end of that path.
proc interface_of {cell} {
  set path [hold_path $cell fast]
  if {$path eq ""} {
    return untimed
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  if {[get_property $start is_port]} {
    return "[port_group [get_full_name $start]] inputs"
  }
  if {[get_property $end is_port]} {
    return "[port_group [get_full_name $end]] outputs"
  }
  set clock [get_name [get_property $path endpoint_clock]]
  if {[string match */SI [get_full_name $end]]} {
    return "scan shift, $clock"
  }
  if {[get_property [get_cells -of_objects $start] ref_name] in $::blocks} {
    return "slice to top"
  }
  if {[get_property [get_cells -of_objects $end] ref_name] in $::blocks} {
    return "top to slice"
  }
  return "top registers, $clock"
}

proc hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# Counts of the inserted cells and of every HB cell by interface
proc report_interfaces {title} {
  set inserted [dict create]
  set all      [dict create]
  set total    0
  set added    0
  foreach cell [hold_cells] {
    set interface [interface_of $cell]
    dict incr all $interface
    incr total
    if {[string match $::recovery_names $cell]} {
      dict incr inserted $interface
      incr added
    }
  }
  puts [format "%-24s %9s %9s" "hold cells $title" inserted all]
  foreach interface $::interfaces {
    set count [expr {[dict exists $all $interface] ? [dict get $all $interface] : 0}]
    if {$count == 0} continue
    set part [expr {[dict exists $inserted $interface] ? [dict get $inserted $interface] : 0}]
    puts [format "  %-22s %9d %9d" $interface $part $count]
  }
  puts [format "  %-22s %9d %9d" total $added $total]
  return [list $added $total]
}

proc report_slacks {title} {
  foreach scene $::repair_corners {
    puts [format "hold recovery %s: %-4s setup %7.1f ps, hold %7.1f ps" $title $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}

# Fresh routes for the nets that a step touched
proc route_again {nets tag} {
  global block work_dir
  set rerouted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "hold recovery: $rerouted nets routed again after $tag"
  global_route -end_incremental -congestion_report_file $work_dir/9_hold_recovery.$tag.congestion.rpt
  set_thread_count $::route_threads
  detailed_route -output_drc $work_dir/9_hold_recovery.$tag.drc.rpt -verbose 1
  set_thread_count $::threads
  set opens [check_wiring]
  set antennas [check_antennas -report_file $work_dir/9_hold_recovery.$tag.antenna.rpt]
  puts "hold recovery: wiring faults $opens, antenna: $antennas nets over the rules after $tag"
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# ------------------------------------------------------------------
# Routed state
# ------------------------------------------------------------------

report_slacks routed
set counts_before [report_interfaces routed]
set interface_before [dict create]
foreach cell [hold_cells] {
  dict set interface_before $cell [interface_of $cell]
}
step_done "extraction and counts"

# ------------------------------------------------------------------
# Removal
# ------------------------------------------------------------------

# A removal leaves the merged net without its extracted parasitics, and
# the timer estimates that net from the placement until the next
# extraction. The estimate is usually shorter than the route that
# replaces it, which understates the delay to the former loads. That is
# pessimistic for hold and optimistic for setup. The new route can also
# differ from the old one on the driver's side by a few ps either way,
# which the guard covers, and both checks are read again on the new routes.
set floor [expr {$hold_margin + $recovery_guard}]
set candidates {}
foreach cell [hold_cells] {
  if {![string match $recovery_names $cell]} continue
  set slack [slack_without $cell]
  if {$slack ne ""} {
    lappend candidates [list $cell $slack]
  }
}

# The cells with the most to spare go first. Each slack is taken again
# just before its cell is judged, so that the cells of one chain see the
# delay that the others have already given up.
set cells_before [llength [$block getInsts]]
set removed    [dict create]
set touched    {}
set setup_kept 0
set refused    0

# one message a removal
suppress_message RSZ 26

global_route -start_incremental
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set cell  [lindex $candidate 0]
  set slack [slack_without $cell]
  if {$slack eq "" || $slack < $floor} continue

  set input_net [get_nets -of_objects [get_pins $cell/A]]
  set driver    [get_pins -quiet -of_objects $input_net -filter "direction == output"]
  set fanout    [llength [get_pins -of_objects $input_net -filter "direction == input"]]
  if {$fanout > 1 && [llength $driver] == 1 && [setup_slack $driver] < $setup_margin + $recovery_setup_guard} {
    incr setup_kept
    continue
  }
  set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"] 0]

  # An empty or unknown argument would strip every buffer, clock tree
  # included, so exactly one cell is ever named.
  set target [get_cells -quiet $cell]
  if {[llength $target] != 1} {
    error "hold recovery: $cell is not one cell"
  }
  remove_buffers $target
  if {[$block findInst $cell] ne "NULL"} {
    incr refused
    continue
  }
  dict incr removed [dict get $interface_before $cell]
  lappend touched [get_full_name [get_nets -of_objects $load]]
}
unsuppress_message RSZ 26

set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]
if {[llength [$block getInsts]] != $cells_before - $removed_count} {
  error "hold recovery: [expr {$cells_before - [llength [$block getInsts]]}] cells gone, $removed_count removed"
}
puts "hold recovery: $removed_count removed, $setup_kept kept for the setup of a shared driver, $refused refused"
puts [format "%-24s %9s" "removed by interface" cells]
foreach interface $interfaces {
  if {[dict exists $removed $interface]} {
    puts [format "  %-22s %9d" $interface [dict get $removed $interface]]
  }
}
report_slacks estimated
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_done "removal"

# ------------------------------------------------------------------
# Routes of the changed nets
# ------------------------------------------------------------------

route_again $touched recovery
step_done "routing after removal"

extract_routed recovered
report_slacks recovered
report_interfaces recovered
step_done "extraction after removal"

# ------------------------------------------------------------------
# Hold repair on the extracted parasitics
# ------------------------------------------------------------------

# Left to itself, repair pads ends that already meet the margin too, so
# it runs only where an end misses it and mends only those ends. It may
# only add cells, so every present cell is held in size and place, and
# every port keeps its own buffer as earlier repair left it.
set repaired {}
set hold_worst [sta::worst_slack -min]
if {$hold_worst < $recovery_hold_margin} {
  set present {}
  set locked  {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set held_cells [get_cells [dict keys $present]]
  set_dont_touch $held_cells
  set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

  global_route -start_incremental
  repair_timing -hold -hold_margin $recovery_hold_margin -hold_missed_only
  unset_dont_touch $held_cells

  set touched {}
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      lappend repaired $inst
      lappend touched {*}[signal_nets $inst]
    }
  }

  # Only the new cells are legalized, the others stay where they are.
  if {[llength $repaired] > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "hold recovery: [llength $repaired] cells added by hold repair"
  step_done "hold repair"

  route_again $touched repair
  step_done "routing after repair"
  extract_routed repaired
  step_done "extraction after repair"
} else {
  puts "hold recovery: no hold repair, worst hold slack $hold_worst ps meets the margin of $recovery_hold_margin ps"
}

# ------------------------------------------------------------------
# Input and block ends against the flat reference
# ------------------------------------------------------------------

# Timed flat across both levels, the port budgets count from the
# register nearest the mean of all flops, slices' included, which lies
# earlier than the top's own reference at both corners for the inputs,
# and later at FF for the outputs (their hold requirement). A path that a
# hardened block launches into the top also arrives earlier flat than
# against the block's timing view, whose clock pin load slows the leaf
# buffer that drives it. Each such end short of its flat margin gets
# hold cells before its pin, the smallest that close the gap, while its
# setup keeps the flow's margin.
proc flat_ends_short {} {
  set ends {}
  foreach {kind margins} [list port $::flat_input_margin block $::flat_block_margin output $::flat_output_margin] {
    foreach {scene margin} $margins {
      foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {$kind eq "port"} {
          set taken [get_property $start is_port]
        } elseif {$kind eq "output"} {
          set taken [get_property [get_property $path endpoint] is_port]
        } else {
          set taken [expr {![get_property $start is_port]
                           && [get_property [get_cells -of_objects $start] ref_name] in $::flat_blocks}]
        }
        if {$taken} {
          lappend ends [list [get_full_name [get_property $path endpoint]] [expr {$margin - [get_property $path slack]}]]
        }
      }
    }
  }
  return $ends
}

# The pin before which an end's hold cell goes: the end itself, or for an
# output port the input of the buffer that drives it, whose net the flow
# holds with dont_touch.
proc flat_end_target {end} {
  if {[llength [get_ports -quiet $end]] == 0} {
    return [list [get_pins $end] [get_pins $end]]
  }
  set port   [get_ports $end]
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  return [list $port [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
}

set flat_cells {}
set ends [flat_ends_short]
puts "hold recovery: [llength $ends] input, block and output ends short of the flat margins before recovery"
if {[llength $ends] > 0} {
  set present {}
  set locked  {}
  foreach inst [$block getInsts] {
    dict set present [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach round {1 2 3} {
    set done {}
    foreach end $ends {
      lassign $end pin short
      if {[dict exists $done $pin]} continue
      dict set done $pin 1
      lassign [flat_end_target $pin] end_object load_pins
      set setup [get_property [lindex [find_timing_paths -to $end_object -path_delay max -scenes slow] 0] slack]
      if {$setup < $setup_margin + $short} {
        puts "hold recovery: $pin short by $short ps of the flat margin, setup $setup ps leaves no room"
        continue
      }
      set cell [expr {$short > 20 ? $flat_hold_cells(large) : $flat_hold_cells(small)}]
      insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name flathold -net_name flathold_net
    }
    set ends [flat_ends_short]
    if {[llength $ends] == 0} break
  }
  set touched {}
  foreach inst [$block getInsts] {
    if {![dict exists $present [$inst getName]]} {
      lappend flat_cells $inst
      lappend touched {*}[signal_nets $inst]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "hold recovery: [llength $flat_cells] cells on input, block and output ends short of the flat margins, [llength $ends] ends left short"
  route_again $touched flat
  extract_routed flat
  set ends [flat_ends_short]
  puts "hold recovery: after routing, [llength $ends] input, block and output ends short of the flat margins"
} else {
  puts "hold recovery: every input, block and output end keeps the flat margins (inputs $flat_input_margin, blocks $flat_block_margin, outputs $flat_output_margin ps)"
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_slacks final
set counts_after [report_interfaces final]
foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $work_dir/9_hold_recovery.$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $work_dir/9_hold_recovery.$scene.rpt
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/9_hold_recovery.$scene.rpt
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/9_hold_recovery.$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set setup [sta::worst_slack -max]
if {$setup < $setup_margin} {
  puts "hold recovery: setup slack $setup ps is under the margin of $setup_margin ps"
}
puts "hold recovery: removed $removed_count, repaired [llength $repaired],\
  hold cells before [lindex $counts_before 1] after [lindex $counts_after 1],\
  inserted before [lindex $counts_before 0] after [lindex $counts_after 0]"
puts "hold recovery: whole stage took [expr {[clock seconds] - $stage_start}] s"

write_db $work_dir/9_hold_recovery.odb
