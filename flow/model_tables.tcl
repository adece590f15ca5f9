# ------------------------------------------------------------------
# model_tables.tcl
# Input constraints of a timing model, timed on the layout
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $work_dir/10_final.odb
read_spef [expr {[info exists ::env(MODEL_SPEF)] ? $::env(MODEL_SPEF) : "$work_dir/10_final.spef"}]

set request $work_dir/$design.$corner.tables.request
set answer  $work_dir/$design.$corner.tables.answer

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The functional SDC with every input delay at zero against the clock at
# its pin, no driving cell and no uncertainty, so that a port's slack is
# the period less its setup constraint, or its hold constraint negated.
# The reset's bound ignores the clock latency and has no Liberty arc, so
# the reset keeps its plain check, as the model writer gives it.
foreach budget {SLICE_BUDGET_PS NOC_BUDGET_PS ROUTE_BUDGET_PS AHB_BUDGET_PS SCAN_BUDGET_PS} {
  set ::env($budget) 0
}
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

set source [open constraints/$design.func.sdc]
set lines {}
foreach line [split [read $source] \n] {
  set command ""
  regexp {^\s*(\S+)} $line -> command
  if {$command in {source set_driving_cell}} continue
  if {$command eq "set_max_delay" && [string match {*-from \[get_ports*} $line]} continue
  lappend lines $line
}
close $source
set tables_sdc $work_dir/tables.$corner.sdc
set target [open $tables_sdc w]
puts $target [join $lines \n]
close $target

set ::clock_tree_built 1
read_sdc $tables_sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# ------------------------------------------------------------------
# Slews asked for
# ------------------------------------------------------------------

# 'clock NAME s0 .. s7' gives a clock's slews, 'pin NAME CLOCK s0 .. s7'
# a pin's data slews.
set clock_slews {}
set pin_slews {}
set source [open $request]
foreach line [split [read $source] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    clock   { dict set clock_slews [lindex $fields 1] [lrange $fields 2 end] }
    pin     { dict set pin_slews [lindex $fields 1] [list [lindex $fields 2] [lrange $fields 3 end]] }
    ""      {}
    default { error "model_tables.tcl: cannot read '$line'" }
  }
}
close $source

# ------------------------------------------------------------------
# Constraints at every pair of slews
# ------------------------------------------------------------------

# One line a pin and pair: NAME clock_index data_index, then the setup
# constraint of a rise and a fall, and the hold constraint of each, in
# ps, or 'none' where no path reaches the pin.
proc constraint {value period} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  if {$period eq ""} {
    return [format %.3f [expr {-$value}]]
  }
  return [format %.3f [expr {$period - $value}]]
}

set out [open $answer.new w]
set steps [llength [lindex [dict values $clock_slews] 0]]
for {set clock_index 0} {$clock_index < $steps} {incr clock_index} {
  dict for {clock slews} $clock_slews {
    set_input_transition [lindex $slews $clock_index] [get_ports [get_property [get_clocks $clock] sources]]
  }
  for {set data_index 0} {$data_index < $steps} {incr data_index} {
    dict for {name entry} $pin_slews {
      set_input_transition [lindex $entry 1 $data_index] [get_ports $name]
    }
    dict for {name entry} $pin_slews {
      set port   [get_ports $name]
      set period [get_property [get_clocks [lindex $entry 0]] period]
      set row    [list $name $clock_index $data_index]
      lappend row [constraint [get_property $port slack_max_rise] $period]
      lappend row [constraint [get_property $port slack_max_fall] $period]
      lappend row [constraint [get_property $port slack_min_rise] ""]
      lappend row [constraint [get_property $port slack_min_fall] ""]
      puts $out [join $row " "]
    }
  }
}
close $out
file rename -force $answer.new $answer
