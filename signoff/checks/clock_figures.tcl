# ------------------------------------------------------------------
# clock_figures.tcl
# Clock insertion delay, port skew and slice arrival
# ------------------------------------------------------------------

set design   $::env(DESIGN)
set work_dir $::env(WORK_DIR)
set mode     $::env(MODE)
set figures  $::env(FIGURES)
set level    [file tail $work_dir]

set clocks [expr {$design eq "sumbing_tdq" ? {clk hclk} : {clk}}]

# Clocks, scan and resets have no port budget of a bus, and the slice
# number is tied at the top, so their registers are no port registers.
set unbudgeted {clk hclk scan_en scan_in* scan_out* rst_n hresetn slice_id*}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set db   $work_dir/10_final.odb
set spef $work_dir/10_final.spef
set sdc  constraints/$design.$mode.sdc

set missing {}
foreach file [list $db $spef $sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL  $level $mode: missing [join $missing {, }]"
  puts "CLOCK FIGURES FAIL: inputs of $level"
  exit 2
}

# The kit's libraries at both corners, and at the top the slice's
# timing models of both, as the flow reads them
if {[catch {source flow/libraries.tcl; source flow/corners.tcl} message]} {
  puts "FAIL  $level $mode: libraries cannot be read, $message"
  puts "CLOCK FIGURES FAIL: inputs of $level"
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

# The port budgets measure the tree when the constraints are read, and
# the timer keeps each net's reduced model from then on, so the
# parasitics are read on both sides of the constraints.
read_parasitics
read_constraints $sdc
set_propagated_clock [all_clocks]
read_parasitics

set failed 0
proc fail {message} {
  incr ::failed
  puts "FAIL  $::level $::mode: $message"
}

# A driver with loads and no parasitics would give a guessed delay.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_ports -quiet $name]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $name]
  }
  foreach net [get_nets -quiet -of_objects $object] {
    if {$net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loaded $name
        break
      }
    }
  }
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}

# ------------------------------------------------------------------
# Latency of a pin
# ------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge, in
# ps. The derates are symmetric, so this is the latency without them.
proc latency {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

proc budgeted {ports} {
  lmap port $ports {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $::unbudgeted {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    set port
  }
}

set port_inputs  [budgeted [all_inputs]]
set port_outputs [budgeted [all_outputs]]
set port_cells   {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -trace_arcs all] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -trace_arcs all] {
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "$level $mode: [llength $port_inputs] inputs and [llength $port_outputs] outputs with a budget"

# ------------------------------------------------------------------
# Slice clock pins
# ------------------------------------------------------------------

set slice_pins {}
if {$design eq "sumbing_tdq"} {
  foreach cell [lsort -dictionary [lmap cell [get_cells *] {get_full_name $cell}]] {
    if {[get_property [get_cells $cell] ref_name] eq "tdq_slice"} {
      lappend slice_pins [get_pins $cell/clk]
    }
  }
  if {[llength $slice_pins] != 8} {
    fail "[llength $slice_pins] slice instances, the design has 8"
  }
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set output [open $figures w]
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "$clock: no such clock in $sdc"
    continue
  }

  # flops only; SRAMs, slices and clock gates are no sinks of this count
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    lappend registers $pin
  }
  set falling [llength [all_registers -fall_clock $clock -clock_pins]]
  if {$falling > 0} {
    fail "$clock: $falling registers on the falling edge are not measured"
  }
  if {[llength $registers] == 0} {
    fail "$clock: no registers"
    continue
  }

  foreach scene $repair_corners {
    set all   {}
    set ports {}
    set lost  {}
    foreach pin $registers {
      set time [latency $pin $clock $scene]
      if {$time eq ""} {
        lappend lost [get_full_name $pin]
        continue
      }
      lappend all $time
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend ports $time
      }
    }
    if {[llength $lost] > 0} {
      fail "$clock $scene: [llength $lost] registers without a clock arrival, first [lindex $lost 0]"
      continue
    }
    if {[llength $ports] == 0} {
      fail "$clock $scene: no port registers"
      continue
    }
    lassign [spread $all] least mean greatest
    lassign [spread $ports] port_least port_mean port_greatest
    set off_mean [expr {max($port_greatest - $mean, $mean - $port_least)}]
    set row [format "%-16s %-5s %-6s %-5s %6d %7.1f %7.1f %7.1f %6d %7.1f %7.1f" $level $clock $mode $scene \
      [llength $all] $least $mean $greatest [llength $ports] [expr {$port_greatest - $port_least}] $off_mean]

    if {$clock eq "clk" && [llength $slice_pins] > 0} {
      set arrivals {}
      foreach pin $slice_pins {
        set time [latency $pin $clock $scene]
        if {$time eq ""} {
          fail "$clock $scene: no clock arrival at [get_full_name $pin]"
          continue
        }
        lappend arrivals $time
      }
      if {[llength $arrivals] != [llength $slice_pins]} continue
      lassign [spread $arrivals] slice_least slice_mean slice_greatest
      append row [format " %7.1f %7.1f %7.1f" $slice_least $slice_greatest [expr {$slice_greatest - $slice_least}]]
      puts "$level $mode $scene: slice clock pins [join [lmap time $arrivals {format %.1f $time}]] ps"
    } else {
      append row [format " %7s %7s %7s" - - -]
    }
    puts $output $row
  }
}
close $output

if {$failed > 0} {
  puts "CLOCK FIGURES FAIL: $failed in $level $mode"
  exit 1
}
puts "CLOCK FIGURES PASS: $level $mode"
