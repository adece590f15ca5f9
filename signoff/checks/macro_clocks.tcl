# ------------------------------------------------------------------
# macro_clocks.tcl
# Slew and latency at the SRAM clock pins
# ------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design       [setting DESIGN ""]
set work_dir     [setting WORK_DIR ""]
set corner       [setting CORNER ""]
set mode         [setting MODE func]
set report       [setting REPORT ""]
set require_gate [setting REQUIRE_GATE 1]
set max_offset   [setting MAX_OFFSET_PS 30]

proc give_up {message} {
  puts "FAIL  $::design $::corner: $message"
  puts "MACRO CLOCKS FAIL: inputs of $::design $::corner"
  exit 2
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

foreach name {DESIGN WORK_DIR CORNER REPORT} {
  if {[setting $name ""] eq ""} {
    give_up "$name is not set"
  }
}

# Times in ps. Sign-off holds every clock pin to 60 ps at the typical
# corner. The macros' Liberty tables on clk end at 227 ps of input slew,
# and the timer extrapolates past that, so 227 ps is the bound at the
# slow and fast corners.
array set slew_limit {
  slow    227
  typical 60
  fast    227
}
if {![info exists slew_limit($corner)]} {
  give_up "CORNER is $corner, not slow, typical or fast"
}
if {$require_gate ni {0 1}} {
  give_up "REQUIRE_GATE is $require_gate, not 0 or 1"
}
if {![string is double -strict $max_offset] || $max_offset < 0} {
  give_up "MAX_OFFSET_PS is $max_offset, not a time in ps"
}

# A report left from an earlier run must not pass for this one.
file delete -force $report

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
  give_up "missing [join $missing {, }]"
}

if {[catch {source flow/libraries.tcl} message]} {
  give_up "libraries cannot be read, $message"
}

# ------------------------------------------------------------------
# Routed database and parasitics
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_db $db

# The port budgets measure the tree when the constraints are read, and
# the timer keeps each net's reduced model from then on, so the
# parasitics are read on both sides of the constraints.
read_spef $spef
if {[catch {read_constraints $sdc} message]} {
  give_up "constraints cannot be read, $message"
}
set_propagated_clock [all_clocks]
read_spef $spef

set clock clk
if {[llength [get_clocks -quiet $clock]] == 0} {
  give_up "no clock $clock in $sdc"
}

set failed 0
proc fail {message} {
  incr ::failed
  puts "FAIL  $::design $::corner: $message"
}

# Drivers without parasitics. The report escapes the brackets in a name,
# so each is looked up and kept under its plain name.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0} {
    give_up "unannotated driver $name is not in the netlist"
  }
  dict set unannotated [get_full_name $object] 1
}

# ------------------------------------------------------------------
# Latency of a pin
# ------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge, in
# ps. The derates are symmetric, so this is the latency without them.
proc latency {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($::clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# ------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------

set flop_latencies {}
set lost           {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  set time [latency $pin]
  if {$time eq ""} {
    lappend lost [get_full_name $pin]
    continue
  }
  lappend flop_latencies $time
}
if {[llength $lost] > 0} {
  fail "[llength $lost] flops without a clock arrival, first [lindex $lost 0]"
}
if {[llength $flop_latencies] == 0} {
  puts "FAIL  $design $corner: no flops on $clock"
  puts "MACRO CLOCKS FAIL: no flops in $design $corner"
  exit 1
}
set sorted     [lsort -real $flop_latencies]
set flop_least [lindex $sorted 0]
set flop_most  [lindex $sorted end]
set flop_mean  [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
puts [format "%s %s: %d flops, latency %.1f to %.1f ps, mean %.1f ps" \
  $design $corner [llength $sorted] $flop_least $flop_most $flop_mean]

# ------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
if {[dict size $macros] == 0} {
  puts "FAIL  $design $corner: no macros in $db"
  puts "MACRO CLOCKS FAIL: no macros in $design $corner"
  exit 1
}

set columns {macro corner driver rise_slew_ps fall_slew_ps slew_limit_ps latency_ps flop_mean_ps flop_least_ps flop_greatest_ps offset_ps}
set rows    {}
foreach name [lsort -dictionary [dict keys $macros]] {
  set inst  [dict get $macros $name]
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$name: no clock pin clk on a net"
    continue
  }
  set pin   [get_pins $name/clk]
  set macro [get_full_name [get_cells -of_objects $pin]]

  # driver of the clock net
  set net     [$iterm getNet]
  set drivers {}
  set sources {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [[[$other getInst] getMaster] getName]
      lappend sources [get_full_name [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]]
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend drivers port
      lappend sources [$port getName]
    }
  }
  if {[llength $drivers] != 1} {
    fail "$macro: [llength $drivers] drivers on clock net [$net getName]"
    continue
  }
  set driver [lindex $drivers 0]
  if {[dict exists $unannotated [lindex $sources 0]]} {
    fail "$macro: clock net [$net getName] lacks parasitics"
  }
  if {$require_gate && ![string match ICG* $driver]} {
    fail "$macro: clock pin driven by $driver [lindex $sources 0], not by a clock gate"
  }

  set rise_slew [get_property $pin slew_max_rise]
  set fall_slew [get_property $pin slew_max_fall]
  set slew      [expr {max($rise_slew, $fall_slew)}]
  if {$slew > $slew_limit($corner)} {
    fail [format "%s: clock pin slew %.1f ps over %d ps" $macro $slew $slew_limit($corner)]
  }

  set time [latency $pin]
  if {$time eq ""} {
    fail "$macro: no clock arrival of $clock"
    set time   -
    set offset -
  } else {
    set offset [expr {$time - $flop_mean}]
    if {abs($offset) > $max_offset} {
      fail [format "%s: latency %.1f ps is %+.1f ps off the flop mean, bound %s ps" $macro $time $offset $max_offset]
    }
    set time   [format %.1f $time]
    set offset [format %+.1f $offset]
  }

  lappend rows [list $macro $corner $driver [format %.1f $rise_slew] [format %.1f $fall_slew] $slew_limit($corner) \
    $time [format %.1f $flop_mean] [format %.1f $flop_least] [format %.1f $flop_most] $offset]
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set output [open $report w]
puts $output [join $columns \t]
foreach row $rows {
  puts $output [join $row \t]
}
close $output

set layout "%-34s %-7s %-20s %7s %7s %5s %8s %8s %8s %8s %7s"
puts [format $layout macro corner driver rise fall limit latency mean least greatest offset]
foreach row $rows {
  puts [format $layout {*}$row]
}

if {$failed > 0} {
  puts "MACRO CLOCKS FAIL: $failed in $design $corner"
  exit 1
}
puts "MACRO CLOCKS PASS: $design $corner"
