# ------------------------------------------------------------------
# hold_cells.tcl
# Top hold cells by interface and port register latency
# ------------------------------------------------------------------

set design        $::env(DESIGN)
set work_dir      $::env(WORK_DIR)
set report        $::env(REPORT)
set slice_figures $::env(SLICE_FIGURES)
set level         [file tail $work_dir]

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set db   $work_dir/10_final.odb
set spef $work_dir/10_final.spef
set sdc  constraints/$design.func.sdc

set missing {}
foreach file [list $db $spef $sdc $slice_figures] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {$design ne "sumbing_tdq"} {
  lappend missing "a top design (DESIGN is $design)"
}
if {[llength $missing] > 0} {
  puts "FAIL  $level: missing [join $missing {, }]"
  puts "HOLD CELLS FAIL: inputs of $level"
  exit 2
}

# the slice's own register latency at the fast corner, from the clock
# figures of the same slice
set slice_latency ""
set channel [open $slice_figures]
foreach line [split [read $channel] \n] {
  if {[lindex $line 1] eq "clk" && [lindex $line 2] eq "func" && [lindex $line 3] eq "fast"} {
    lassign [lrange $line 5 7] slice_least slice_latency slice_greatest
  }
}
close $channel
if {![string is double -strict $slice_latency]} {
  puts "FAIL  $level: no fast clk row in $slice_figures"
  puts "HOLD CELLS FAIL: inputs of $level"
  exit 2
}

if {[catch {source flow/libraries.tcl; source flow/corners.tcl} message]} {
  puts "FAIL  $level: libraries cannot be read, $message"
  puts "HOLD CELLS FAIL: inputs of $level"
  exit 2
}

# ------------------------------------------------------------------
# Routed database and parasitics
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_db $db

proc read_parasitics {} {
  foreach scene $::repair_corners {
    read_spef -corner $scene $::spef
  }
}
read_parasitics
read_constraints $sdc
set_propagated_clock [all_clocks]
read_parasitics

# The scan enable is freed as in hold repair, so that the shift paths are
# timed beside the functional ones.
unset_case_analysis [get_ports scan_en]

set failed 0
proc fail {message} {
  incr ::failed
  puts "FAIL  $::level: $message"
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------

# Hold repair names its cells hold<n>, mostly the kit's HB cells. The
# other HB cells are port buffers and rebuffers, which take HB1 because
# the top frees the HB cells for its whole flow. They are counted as
# hold cells too, but apart.
proc transparent {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

set hold_cells {}
set named      0
set resized    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]]} {
    dict set hold_cells [$inst getName] named
    incr named
  } elseif {[string match HB* $master]} {
    dict set hold_cells [$inst getName] resized
    incr resized
  }
}
puts "$level: [dict size $hold_cells] hold cells, $named named by hold repair and $resized other HB cells"
if {[dict size $hold_cells] == 0} {
  fail "no hold cells found"
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Names as the timer gives them, without the database's escapes
proc timer_name {name} {
  string map {\\ {}} $name
}

# Sinks below a cell through buffers and inverters, each as its kind
# (pin or port), its name and its database object
proc sinks_below {inst} {
  global below
  set name [$inst getName]
  if {[info exists below($name)]} {
    return $below($name)
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName] $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[transparent $load]} {
        lappend found {*}[sinks_below $load]
      } else {
        lappend found [list pin [timer_name [$load getName]/[[$iterm getMTerm] getName]] $iterm]
      }
    }
  }
  set below($name) $found
  return $found
}

# The source above a cell through buffers and inverters: an input port,
# a register output, a slice output or another cell's output
proc source_above {inst} {
  while 1 {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {[transparent $inst]} continue
    set master [$inst getMaster]
    set name [timer_name [$inst getName]/[[$driver getMTerm] getName]]
    if {[$master isBlock]} {
      return [list slice $name]
    }
    if {[$master isSequential]} {
      return [list register $name]
    }
    return [list logic $name]
  }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc port_group {name} {
  switch -glob -- $name {
    disp_*  { return dispatch }
    egr*    { return egress }
    comb_*  { return combine }
    route_* { return routing }
    desc_*  { return descriptors }
    ahb_*   { return AHB-Lite }
    hresetn { return AHB-Lite }
    scan_en { return "scan enable" }
    scan_*  { return scan }
    rst_n   { return reset }
  }
  return other
}

# ------------------------------------------------------------------
# Hold paths
# ------------------------------------------------------------------

set endpoints {}
dict for {name kind} $hold_cells {
  foreach sink [sinks_below [$block findInst $name]] {
    lassign $sink type key object
    dict set endpoints $key [expr {$type eq "port" ? [get_ports $key] : [sta::db_to_sta_pin $object]}]
  }
}
set endpoints [dict values $endpoints]

# For each endpoint at a corner: the worst hold slack, its startpoint,
# the delay of the inserted hold cells on that path, and the least slack
# of its worst paths with that delay taken off. The last is an estimate
# of the slack without the inserted cells, with the wire left in place.
# Port buffers sized down to HB1 stay in it, since every port keeps a
# buffer.
proc hold_paths {scene} {
  set found {}
  foreach end [find_timing_paths -path_delay min -scenes $scene -to $::endpoints \
                 -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
    set delay    0.0
    set previous ""
    foreach point [get_property $end points] {
      set pin  [get_property $point pin]
      set time [get_property $point arrival]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$previous ne "" && [lindex $previous 0] eq $cell && [dict exists $::hold_cells $cell]
          && [dict get $::hold_cells $cell] eq "named"} {
        set delay [expr {$delay + $time - [lindex $previous 1]}]
      }
      set previous [list $cell $time]
    }
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack    [get_property $end slack]
    if {![dict exists $found $endpoint]} {
      dict set found $endpoint [list $slack [get_full_name [get_property $end startpoint]] $delay [expr {$slack - $delay}]]
    } else {
      lassign [dict get $found $endpoint] worst start cells without
      if {$slack < $worst} {
        lassign [list $slack [get_full_name [get_property $end startpoint]] $delay] worst start cells
      }
      dict set found $endpoint [list $worst $start $cells [expr {min($without, $slack - $delay)}]]
    }
  }
  return $found
}
set fast_paths [hold_paths fast]
set slow_paths [hold_paths slow]
if {[dict size $fast_paths] == 0} {
  fail "no hold path reaches the hold cells' sinks"
}

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

# An input port names the interface, then an output port, then a slice
# pin at either end. What is left runs between the top's own registers.
proc interface {source sink} {
  lassign $source kind object
  lassign $sink sink_type sink_name sink_object
  if {$kind eq "port"} {
    return "[port_group $object] inputs"
  }
  if {$sink_type eq "port"} {
    return "[port_group $sink_name] outputs"
  }
  if {$kind eq "slice"} {
    return "slice to top"
  }
  if {[[[$sink_object getInst] getMaster] isBlock]} {
    return "top to slice"
  }
  set clock [expr {[dict exists $::hclk_cells [timer_name [[$sink_object getInst] getName]]] ? "hclk" : "clk"}]
  if {[[$sink_object getMTerm] getName] eq "SI"} {
    return "scan shift, $clock"
  }
  return "top registers, $clock"
}

set hclk_cells {}
foreach cell [all_registers -clock hclk -cells] {
  dict set hclk_cells [get_full_name $cell] 1
}

# A source behind logic is taken from the worst hold path's startpoint.
proc path_source {endpoint} {
  if {![dict exists $::fast_paths $endpoint]} {
    return {none {}}
  }
  set start [lindex [dict get $::fast_paths $endpoint] 1]
  if {[llength [get_ports -quiet $start]] > 0} {
    return [list port $start]
  }
  if {[get_property [get_cells -of_objects [get_pins $start]] ref_name] eq "tdq_slice"} {
    return [list slice $start]
  }
  return [list register $start]
}

set cell_class  {}
set class_ends  {}
set class_kinds {}
dict for {name kind} $hold_cells {
  set inst   [$block findInst $name]
  set source [source_above $inst]
  set classes {}
  foreach sink [sinks_below $inst] {
    set key  [lindex $sink 1]
    set here [expr {[lindex $source 0] in {logic none} ? [path_source $key] : $source}]
    set class [interface $here $sink]
    dict set classes $class 1
    dict set class_ends $class $key 1
  }
  if {[dict size $classes] == 0} {
    fail "hold cell $name drives nothing"
    continue
  }
  set class [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : "several interfaces"}]
  dict set cell_class $name $class
  dict incr class_kinds "$class $kind"
}

set output [open $report w]
set format "%-22s %6s %7s %9s %8s %9s %9s %9s %7s"
puts $output [format $format interface named resized endpoints "cells ps" "slack" "without" "slow w/o" failing]
set total_named   0
set total_resized 0
set classes {}
dict for {key count} $class_kinds {
  dict set classes [lrange $key 0 end-1] 1
}
foreach class [lsort [dict keys $classes]] {
  set count_named   [expr {[dict exists $class_kinds "$class named"] ? [dict get $class_kinds "$class named"] : 0}]
  set count_resized [expr {[dict exists $class_kinds "$class resized"] ? [dict get $class_kinds "$class resized"] : 0}]
  incr total_named   $count_named
  incr total_resized $count_resized
  if {![dict exists $class_ends $class]} {
    puts $output [format $format $class $count_named $count_resized - - - - - -]
    continue
  }
  set ends    [dict keys [dict get $class_ends $class]]
  set delays  {}
  set now     {}
  set without {}
  set slow    {}
  set failing 0
  foreach endpoint $ends {
    if {![dict exists $fast_paths $endpoint]} continue
    lassign [dict get $fast_paths $endpoint] slack start delay estimate
    lappend delays  $delay
    lappend now     $slack
    lappend without $estimate
    if {$estimate < 0} {
      incr failing
    }
    if {[dict exists $slow_paths $endpoint]} {
      lappend slow [lindex [dict get $slow_paths $endpoint] 3]
    }
  }
  if {[llength $delays] == 0 || [llength $slow] == 0} {
    puts $output [format $format $class $count_named $count_resized [llength $ends] untimed - - - -]
    continue
  }
  puts $output [format "%-22s %6d %7d %9d %8.1f %9.1f %9.1f %9.1f %7d" $class $count_named $count_resized \
    [llength $ends] [mean $delays] [tcl::mathfunc::min {*}$now] [tcl::mathfunc::min {*}$without] \
    [tcl::mathfunc::min {*}$slow] $failing]
}
puts $output [format "%-22s %6d %7d" total $total_named $total_resized]
if {$total_named + $total_resized != [dict size $hold_cells]} {
  fail "the table counts [expr {$total_named + $total_resized}] of [dict size $hold_cells] hold cells"
}

# ------------------------------------------------------------------
# Port register latency at the fast corner
# ------------------------------------------------------------------

# early, late and midway arrival of the rising clk edge, in ps
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return ""
  }
  list $early $late [expr {($early + $late) / 2.0}]
}

# The clock tree cells from the clk port down to a pin, each with its
# output pin and its number of loads
proc tree_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set cells {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    set cells [linsert $cells 0 [list [$inst getName] [sta::db_to_sta_pin $driver] $loads]]
    set iterm "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set iterm $other
      }
    }
  }
  return $cells
}

# input port registers of clk: registers whose data pin a budgeted input
# reaches, as the clock figures count them
set budget_inputs {}
foreach port [all_inputs] {
  if {[port_group [get_full_name $port]] ni {scan "scan enable" reset other}} {
    lappend budget_inputs $port
  }
}
set clk_registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  dict set clk_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set port_registers {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -trace_arcs all] {
  if {[get_property $pin is_port]} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clk_registers $cell]} {
    dict set port_registers $cell [dict get $clk_registers $cell]
  }
}

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdq_slice"} {
    lappend slice_pins [sta::db_to_sta_pin [$inst findITerm clk]]
  }
}
if {[llength $slice_pins] != 8} {
  fail "[llength $slice_pins] slice instances, the design has 8"
}
set trunk {}
set slice_times {}
foreach pin $slice_pins {
  foreach cell [tree_path $pin] {
    dict set trunk [lindex $cell 0] 1
  }
  lappend slice_times [lindex [arrival $pin] 2]
}

# Each port register's latency is split at the last cell that it shares
# with a slice clock pin. Below it, the chains of buffers with a single
# load only add delay.
set early {}
set late  {}
set mid   {}
set shared {}
set chain  {}
set gated  0
foreach {cell name} $port_registers {
  set pin   [get_pins $name]
  set times [arrival $pin]
  if {$times eq ""} {
    fail "no clock arrival at $pin"
    continue
  }
  lassign $times pin_early pin_late pin_mid
  lappend early $pin_early
  lappend late  $pin_late
  lappend mid   $pin_mid
  set split 0.0
  set single 0.0
  set before ""
  set gate   0
  foreach step [tree_path $pin] {
    lassign $step name driver loads
    if {![info exists output_time($name)]} {
      set output_time($name) [lindex [arrival $driver] 2]
    }
    set time $output_time($name)
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
      set gate 1
    } elseif {[dict exists $trunk $name]} {
      set split $time
    } elseif {$loads == 1 && $before ne ""} {
      set single [expr {$single + $time - $before}]
    }
    set before $time
  }
  incr gated $gate
  lappend shared $split
  lappend chain  $single
}
if {[llength $mid] == 0} {
  fail "no input port registers of clk"
} else {
  set reference [lindex [at_mean_arrival clk] end]
  lassign [arrival $reference] reference_early reference_late reference_mid
  puts $output ""
  puts $output [format "input port registers of clk        %8d" [llength $mid]]
  puts $output [format "of them behind a clock gate        %8d" $gated]
  puts $output [format "latency early, midway, late        %8.1f %8.1f %8.1f ps" [mean $early] [mean $mid] [mean $late]]
  puts $output [format "latency midway least, greatest     %8.1f %8.1f ps" [tcl::mathfunc::min {*}$mid] [tcl::mathfunc::max {*}$mid]]
  puts $output [format "shared with the slice clock pins   %8.1f ps" [mean $shared]]
  puts $output [format "own branch, single-load chains     %8.1f ps" [mean $chain]]
  puts $output [format "own branch, other cells            %8.1f ps" [expr {[mean $mid] - [mean $shared] - [mean $chain]}]]
  puts $output [format "slice clock pins midway            %8.1f %8.1f ps" [tcl::mathfunc::min {*}$slice_times] [tcl::mathfunc::max {*}$slice_times]]
  puts $output [format "slice registers from the clk pin   %8.1f %8.1f %8.1f ps" $slice_least $slice_latency $slice_greatest]
  puts $output [format "budget reference %s" [get_full_name $reference]]
  puts $output [format "reference early, midway, late      %8.1f %8.1f %8.1f ps" $reference_early $reference_mid $reference_late]
  puts $output [format "port register late less reference early %6.1f %6.1f ps mean, greatest" \
    [expr {[mean $late] - $reference_early}] [expr {[tcl::mathfunc::max {*}$late] - $reference_early}]]
}
close $output

if {$failed > 0} {
  puts "HOLD CELLS FAIL: $failed in $level"
  exit 1
}
puts "HOLD CELLS PASS: $level, table in $report"
