# ------------------------------------------------------------------
# timing_repair.tcl
# Setup and hold repair at both corners behind the tree
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/corners.tcl

# The port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
open_stage 6_clock_tree
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
check_constraints

# The scan enable is freed, so that the shift paths between neighbouring
# flops get their hold repair in the same pass as the functional ones.
unset_case_analysis [get_ports $scan_enable]

# Every port keeps a buffer of its own. Setup repair at placement can
# leave logic on an input's net beside its buffer, so on a level that
# names a port buffer such a net gets one in front of all its loads.
# Repair then leaves the port nets alone.
if {[info exists port_buffer]} {
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    if {[llength [get_pins -of_objects $net]] > 1} {
      insert_buffer -buffer_cell $port_buffer -net $net
    }
  }
}
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

spare_flops_hold
revb_reserve_apply
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $work_dir/7_timing_repair.$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $work_dir/7_timing_repair.$scene.rpt
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/7_timing_repair.$scene.rpt
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/7_timing_repair.$scene.rpt
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

spare_pool_check 7_timing_repair 6_clock_tree
write_db $work_dir/7_timing_repair.odb
