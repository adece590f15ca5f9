# ------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlist and extracted timing
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/corners.tcl

# The constraints are read once the routes are extracted, since the port
# budgets count from the register nearest the tree's mean arrival when
# they are read.
set ::clock_tree_built 1
read_db $work_dir/$finish_start.odb
source $platform/setRC.tcl

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
spare_pool_check 10_final $finish_start
write_db      $work_dir/10_final.odb
write_def     $work_dir/10_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $work_dir/10_final.v

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work_dir/10_final.spef

# Each corner reads the file for itself, since one reading for both
# corners leaves the fast corner's hold a few ps off sign-off's.
foreach scene $repair_corners {
  read_spef -corner $scene $work_dir/10_final.spef
}
read_constraints constraints/$design.func.sdc
set_propagated_clock [all_clocks]
foreach scene $repair_corners {
  read_spef -corner $scene $work_dir/10_final.spef
}

foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $work_dir/10_final.$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $work_dir/10_final.$scene.rpt
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/10_final.$scene.rpt
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/10_final.$scene.rpt
  report_clock_skew -scenes $scene >> $work_dir/10_final.$scene.rpt
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_design_area
