# ------------------------------------------------------------------
# global_route.tcl
# Global routes, repair on their wires and antennas
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_stage 7_timing_repair
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]

# Repair leaves every port's net as timing repair left it, so that each
# port keeps a buffer of its own.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

# Without -allow_congestion the router stops the stage on any gcell edge
# that is left short of tracks.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $work_dir/8_global_route.congestion.rpt

# ------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

revb_reserve_apply
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
if {$global_route_hold} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $work_dir/8_global_route.congestion.rpt
check_placement -verbose

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

puts "antenna: [check_antennas -report_file $work_dir/8_global_route.antenna.rpt] nets over the rules"

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
foreach scene $repair_corners {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $work_dir/8_global_route.$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $work_dir/8_global_route.$scene.rpt
  report_checks -path_delay max -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/8_global_route.$scene.rpt
  report_checks -path_delay min -scenes $scene -fields {slew cap fanout} -digits 1 >> $work_dir/8_global_route.$scene.rpt
}
report_wire_length -summary
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

spare_pool_check 8_global_route 7_timing_repair
write_db $work_dir/8_global_route.odb
