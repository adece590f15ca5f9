# ------------------------------------------------------------------
# detail_route.tcl
# Detailed routing from the repaired global routes
# ------------------------------------------------------------------

source flow/libraries.tcl
source flow/corners.tcl

set ::clock_tree_built 1
open_stage 8_global_route
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]

# ------------------------------------------------------------------
# Start condition
# ------------------------------------------------------------------

# Global routing has stopped the flow already if any gcell edge was left
# short of tracks. Routing also waits for setup to be nearly met.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_start_slack} {
  error "detailed routing: setup slack on the global routes is $setup_slack ps, under $route_start_slack ps"
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -output_drc $work_dir/9_detail_route.drc.rpt -verbose 1
set_thread_count $threads

check_wiring
puts "antenna: [check_antennas -report_file $work_dir/9_detail_route.antenna.rpt] nets over the rules"

spare_pool_check 9_detail_route 8_global_route
write_db $work_dir/9_detail_route.odb
