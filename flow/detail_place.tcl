# ------------------------------------------------------------------
# detail_place.tcl
# Design repair, legal placement and placement checks
# ------------------------------------------------------------------

source flow/libraries.tcl
open_stage 4_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

revb_reserve_apply

# Every port that switches needs its own buffer at the pin.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The slice's egress outputs have 370 ps from the FIFO register to the pin,
# so setup is repaired here already, before the clock tree.
repair_timing -setup
detailed_placement -max_displacement $max_displacement
optimize_mirroring

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
check_macros
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $work_dir/5_detail_place.paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $work_dir/5_detail_place.paths.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

spare_pool_check 5_detail_place 4_global_place
write_db      $work_dir/5_detail_place.odb
write_def     $work_dir/5_detail_place.def
write_verilog $work_dir/5_detail_place.v

# ------------------------------------------------------------------
# Routability estimate
# ------------------------------------------------------------------

# The global routes only measure congestion. They are made after the
# placed database is written, so it holds none of them.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $work_dir/5_detail_place.congestion.rpt
