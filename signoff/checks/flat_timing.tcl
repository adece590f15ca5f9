# ------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its slices
# ------------------------------------------------------------------

set mode      $::env(MODE)
set corner    $::env(CORNER)
set work_dir  $::env(WORK_DIR)
set top_out   $::env(TOP_OUT)
set slice_out $::env(SLICE_OUT)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
array set corner_tag {slow SS fast FF}
set tag $corner_tag($corner)

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# The routed netlists and the extracted parasitics come from the whole
# sign-off run of each level.
set top_netlist   $top_out/layout/final.v
set slice_netlist $slice_out/layout/final.v
set top_spef      $top_out/parasitics/$tag.spef
set slice_spef    $slice_out/parasitics/$tag.spef
set sdc           constraints/sumbing_tdq.$mode.sdc

set missing {}
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "FAIL  flat timing: missing [join $missing {, }]"
  puts "FLAT TIMING CHECK FAIL: no routed netlist and parasitics of both levels"
  exit 2
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The sign-off timer drops the condition of the clock gates' falling arc,
# since under it a gate that scan_en holds open passes no rising edge.
# The same is done here to a copy of each sequential library, so that
# both time the gates alike.
file mkdir $work_dir/liberty
set libraries {}
foreach vt {LVT RVT SLVT} {
  set source  $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  set mended  $work_dir/liberty/[file tail $source]
  set channel [open $source]
  set text    [read $channel]
  close $channel
  regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set channel [open $mended w]
  puts -nonewline $channel $text
  close $channel
  lappend libraries $mended
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x21.lib
foreach library $libraries {
  read_liberty $library
}

# ------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------

read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier sumbing_tdq

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "tdq_slice"} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  puts "FAIL  flat timing: the top netlist holds [llength $slices] slices, the design has 8"
  puts "FLAT TIMING CHECK FAIL: wrong top netlist"
  exit 1
}

proc read_parasitics {} {
  read_spef $::top_spef
  foreach slice $::slices {
    read_spef -path $slice $::slice_spef
  }
}
read_parasitics

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The top's constraints cover the slices too. The SRAMs inside them take
# the slice's doubled derate, because their view is typical only.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]

# The port budgets measure the tree once the parasitics are read, and
# the timer then keeps each net's reduced model, which the loads set
# later in the constraints do not reach. The parasitics are read again.
read_parasitics

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set report $work_dir/$mode.$corner.rpt
puts "flat timing $mode $corner: paths in $report"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report

proc worst {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 1}
  if {![regexp {(-?[\d.]+(?:e[-+]?\d+)?)} $text -> value]} {
    return ""
  }
  return $value
}

proc worst_path {side} {
  with_output_to_variable text {report_checks -path_delay $side -format end}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:VIOLATED|MET)\)$} $line -> endpoint slack]} {
      if {$worst eq "" || $slack < $worst_slack} {
        set worst       $endpoint
        set worst_slack $slack
      }
    }
  }
  return [expr {$worst eq "" ? "no path" : $worst}]
}

# Drivers without parasitics. Those that drive nothing (unread input
# ports, full adders' unused carry outputs) are counted as a note; one
# that drives a load fails the check, since its delay would be a guess.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set failed     0
set idle       0
set loaded     {}
set listed     0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr listed
  set object [get_ports -quiet $name]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] == 0} {
    puts "FAIL  flat timing $mode $corner: cannot find the unannotated driver $name"
    incr failed
    continue
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $object] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    incr idle
  }
}
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $text]
set count  0
foreach {whole number} $counts {
  incr count $number
}
if {[llength $counts] != 4 || $count != $listed} {
  puts "FAIL  flat timing $mode $corner: the annotation report cannot be read"
  incr failed
}
puts "flat timing $mode $corner: $idle drivers without parasitics drive nothing"
if {[llength $loaded] > 0} {
  puts "FAIL  flat timing $mode $corner: [llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
  incr failed
}

foreach side {max min} check {setup hold} {
  set slack [worst $side]
  set text  "flat timing $mode $corner $check: worst slack $slack ps at [worst_path $side]"
  if {$slack eq ""} {
    puts "FAIL  flat timing $mode $corner $check: no slack was reported"
    incr failed
  } elseif {$slack < 0} {
    puts "FAIL  $text"
    incr failed
  } else {
    puts "PASS  $text"
  }
}

if {$failed > 0} {
  puts "FLAT TIMING CHECK FAIL: $failed"
  exit 1
}
puts "FLAT TIMING CHECK PASS"
