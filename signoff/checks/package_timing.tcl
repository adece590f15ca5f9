# ------------------------------------------------------------------
# package_timing.tcl
# Timing of one hand-off level from its package alone
# ------------------------------------------------------------------

set package $::env(PACKAGE)
set level   $::env(LEVEL)
set grade   $::env(GRADE)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set result  $::env(RESULT)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
array set corner_tag {slow SS typical TT fast FF}
set tag $corner_tag($corner)

# The result file is written only at the end, so a crash leaves none.
file delete -force $result
proc give_up {reason} {
  set channel [open $::result w]
  puts $channel "error\t$reason"
  close $channel
  puts "PACKAGE TIMING FAIL: $reason"
  exit 2
}

# ------------------------------------------------------------------
# Package files
# ------------------------------------------------------------------

# The flat run times the top's netlist with the slice's inside it,
# against the top's constraints.
set design [expr {$level eq "flat" ? "sumbing_tdq" : $level}]
set netlists [list $package/$design.v]
set spefs    [list $package/$design.spef]
set models   {}
set sdc      $package/$design.$mode.$corner.sdc
if {$level eq "flat"} {
  set netlists [list $package/tdq_slice.v $package/sumbing_tdq.v]
  set spefs    [list $package/sumbing_tdq.spef $package/tdq_slice.spef]
} elseif {$level eq "sumbing_tdq"} {
  set models [list $package/tdq_slice.$corner.lib]
}

set missing {}
foreach file [concat $netlists $spefs $models [list $sdc $package/grade_$grade.tcl]] {
  if {![file exists $file]} {
    lappend missing [file tail $file]
  }
}
if {[llength $missing] > 0} {
  give_up "$package lacks [join $missing {, }]"
}

# ------------------------------------------------------------------
# Kit libraries of the corner
# ------------------------------------------------------------------

# The kit's clock gates pass a falling edge only under the condition
# (ENA) + (!ENA * SE), and the timer then lets no rising edge through a
# gate that scan_en holds open, so in shift mode every register behind
# one would go untimed. Sign-off and the flat timing check drop that
# condition, and so does each session here, in a copy of its own.
set mended_dir [file rootname $result].liberty
file mkdir $mended_dir
foreach vt {LVT RVT SLVT} {
  set channel [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  set text [read $channel]
  close $channel
  if {[regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
    give_up "the kit's SEQ $vt $tag library has no clock gate condition to drop"
  }
  set mended $mended_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  set channel [open $mended w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $mended
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x21.lib
foreach model $models {
  read_liberty $model
}

# ------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------

foreach netlist $netlists {
  read_verilog $netlist
}
# OpenROAD flattens the netlist as it links unless told to keep the
# hierarchy, which the flat run needs for its slices' parasitics.
if {$level eq "flat" && [llength [info commands ::ord::*]] > 0} {
  link_design -hier $design
} else {
  link_design $design
}

read_spef $package/$design.spef
set slices {}
if {$level eq "flat"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "tdq_slice"} {
      lappend slices [get_full_name $cell]
    }
  }
  if {[llength $slices] != 8} {
    give_up "the top netlist holds [llength $slices] slices, the design has 8"
  }
  foreach slice $slices {
    read_spef -path $slice $package/tdq_slice.spef
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

source $package/grade_$grade.tcl
read_sdc $sdc

# Clocks propagated and on-chip variation, as sign-off times
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The top's constraints leave the slices' SRAMs at the common derate.
# The slice's own constraints double it, because the SRAM view is
# typical only, and so does the flat timing check.
if {$level eq "flat"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
}

# ------------------------------------------------------------------
# Parasitics coverage
# ------------------------------------------------------------------

# A driver that has a load but no parasitics would be timed with no wire
# at all, so the result counts them.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+} $text]} {
  give_up "report_parasitic_annotation cannot be read"
}
set loaded {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    set nets [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]] > 0} {
    set nets [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    give_up "cannot find the unannotated driver $name"
  }
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loaded $name
        break
      }
    }
  }
}

# ------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------

set lines {}
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    give_up "no $check path"
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  lappend lines [format "%s\t%.3f\t%s" $check $slack $endpoint]
  puts [format "package timing %s %s %s %s %s: %s slack %.3f ps at %s" \
          $level $grade $mode $corner [file tail $package] $check $slack $endpoint]
}
lappend lines "unannotated\t[llength $loaded]\t[lindex $loaded 0]"

file delete -force $mended_dir
set channel [open $result w]
puts $channel [join $lines \n]
puts $channel "end"
close $channel
