# ------------------------------------------------------------------
# gap_paths.tcl
# Worst path of each class of a gap run, with its clock tree expanded
# ------------------------------------------------------------------

# sta runs/gap_paths.tcl with, in the environment:
#   LEVEL     tdq_slice or sumbing_tdq
#   OUT       the sign-off run's folder (layout/final.v, parasitics/SS.spef)
#   MACRO_LIB the slice's slow view, for the top
#   ENDS      a file of endpoint pins or ports, one a line
#   REPORT    where the paths go
# and the grade's mode variables, which the SDC reads.

set level  $::env(LEVEL)
set out    $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x21.lib
if {$level eq "sumbing_tdq"} {
  read_liberty $::env(MACRO_LIB)
}
read_verilog $out/layout/final.v
link_design $level
read_spef $out/parasitics/SS.spef

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$level eq "tdq_slice"} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x21}]
}
# The port budgets measure the tree once the parasitics are read.
read_spef $out/parasitics/SS.spef

set channel [open $::env(ENDS)]
set ends [split [string trim [read $channel]] \n]
close $channel

# Times in ps, as the kit's Liberty gives them.
set report $::env(REPORT)
close [open $report w]
foreach end $ends {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports -quiet $end]
  }
  if {$pin eq ""} {
    error "gap_paths.tcl: no pin or port $end"
  }
  set channel [open $report a]
  puts $channel "=== end $end"
  close $channel
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {input_pins} -digits 2 >> $report
}
puts "gap paths: [llength $ends] ends"
