# ------------------------------------------------------------------
# model_readback.tcl
# Port slacks of a level's layout or its timing model
# ------------------------------------------------------------------

set design   $::env(READBACK_DESIGN)
set side     $::env(READBACK_SIDE)
set corner   $::env(READBACK_CORNER)
set mode     $::env(READBACK_MODE)
set package  $::env(READBACK_PACKAGE)
set grade    $::env(READBACK_GRADE)
set result   $::env(READBACK_RESULT)
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------

array set corner_tag {slow SS typical TT fast FF}
set tag $corner_tag($corner)
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}

# ------------------------------------------------------------------
# Layout or model
# ------------------------------------------------------------------

if {$side eq "layout"} {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
  if {$design eq "sumbing_tdq"} {
    read_liberty $package/tdq_slice.$corner.lib
  }
  read_verilog $package/$design.v
  link_design $design
  read_spef $package/$design.spef
} else {
  read_liberty $::env(READBACK_MODEL)
  read_verilog $::env(READBACK_WRAPPER)
  link_design ${design}_model
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The hand-off SDC with every port delay at zero against the clock at
# its pin: the budgets are zero, and the mean-arrival reference is the
# clock alone. The model carries no derate, so both sides read the
# SDC's, as a parent's SDC derates the model like any cell.
source $grade
foreach budget {SLICE_BUDGET_PS NOC_BUDGET_PS ROUTE_BUDGET_PS AHB_BUDGET_PS SCAN_BUDGET_PS} {
  set ::env($budget) 0
}
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

# A bound from a port that ignores the clock latency has no Liberty arc,
# so the port is timed as the plain check that the model's arc stands
# for. With ideal drivers, every input takes the slew that the SDC's
# driver gives at the model's pin, and no drive delay, so each figure
# counts from the pin.
set ideal [expr {$::env(READBACK_DRIVERS) eq "ideal"}]
# A package holds one SDC a mode and corner, whose budgets name the
# reference pin that the sign-off chose; that pin goes too.
set sdc_path $package/$design.$mode.$corner.sdc
if {![file exists $sdc_path]} {
  set sdc_path $package/$design.$mode.sdc
}
set sdc [open $sdc_path]
set lines {}
foreach line [split [read $sdc] \n] {
  set command ""
  regexp {^\s*(\S+)} $line -> command
  regsub -all {\s*-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $line "" line
  if {$command eq "source"} continue
  if {$command eq "set_max_delay" && [string match {*-from \[get_ports*} $line]} continue
  if {$ideal && $command eq "set_driving_cell"} continue
  lappend lines $line
}
close $sdc
set readback_sdc [file rootname $result].sdc
set sdc [open $readback_sdc w]
puts $sdc [join $lines \n]
close $sdc
read_sdc $readback_sdc
set_propagated_clock [all_clocks]

if {$ideal} {
  set slews [open $::env(READBACK_SLEWS)]
  foreach line [split [read $slews] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 1] eq "clock"} {
      set fields [lrange $fields 2 end]
      set fields [linsert $fields 1 input none none]
    }
    if {[llength $fields] != 8} continue
    lassign $fields name direction setup hold rise_max rise_min fall_max fall_min
    set port [get_ports $name]
    set_input_transition -rise -max $rise_max $port
    set_input_transition -rise -min $rise_min $port
    set_input_transition -fall -max $fall_max $port
    set_input_transition -fall -min $fall_min $port
  }
  close $slews
}

# ------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------

# One line a port: name, direction, worst setup and hold slack in ps,
# or 'none' where no path reaches it. OpenSTA gives such a port a slack
# of exactly zero, so a zero is looked up as a path.
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} {
    return none
  }
  if {$slack == 0} {
    set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $end $port -path_delay $side]] == 0} {
      return none
    }
  }
  return [format %.3f $slack]
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $clocks} {
    dict set ports $name $port
  }
}
set out [open $result.new w]
proc port_slews {port} {
  set slews {}
  foreach key {slew_max_rise slew_min_rise slew_max_fall slew_min_fall} {
    lappend slews [format %.3f [get_property $port $key]]
  }
  return $slews
}

puts $out "# $design $side $corner $mode $::env(READBACK_DRIVERS)"
foreach name $clocks {
  puts $out "# clock $name [port_slews [get_ports $name]]"
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  set line [format "%s %s %s %s" $name $direction [port_slack $port max] [port_slack $port min]]
  if {$direction eq "input"} {
    append line " [port_slews $port]"
  }
  puts $out $line
}
close $out
file rename -force $result.new $result
if {[info exists ::env(READBACK_EXTRA)]} { source $::env(READBACK_EXTRA) }
