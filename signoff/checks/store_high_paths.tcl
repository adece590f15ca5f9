# ------------------------------------------------------------------
# store_high_paths.tcl
# Worst paths of the store-high broadcast
# ------------------------------------------------------------------

# DESIGN and WORK_DIR name the level. The slice times its input port to
# the kept store_high flop, the top its register to every slice's pin.
# Setup is read at the slow corner and hold at the fast one, each from
# the level's own SPEF.

source flow/libraries.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_db $work_dir/10_final.odb
read_constraints constraints/$design.func.sdc
set_propagated_clock [all_clocks]
foreach scene $repair_corners {
  read_spef -corner $scene $work_dir/10_final.spef
}

if {$design eq "tdq_slice"} {
  set through [get_ports cmd_store_high]
} else {
  set through [get_pins u_slice*/cmd_store_high]
}

set failed 0
foreach {kind scene} {max slow min fast} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene -through $through -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "STORE HIGH FAIL: $design has no $kind path through cmd_store_high at $scene"
    incr failed
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  report_checks -path_delay $kind -scenes $scene -through $through -fields {slew cap fanout} -digits 1
  puts [format "store high %s %s at %s: %.1f ps" $design [expr {$kind eq "max" ? "setup" : "hold"}] $scene $slack]
  if {$slack < 0} {
    incr failed
  }
}
if {$failed > 0} {
  puts "STORE HIGH FAIL: $design"
  exit 1
}
puts "STORE HIGH PASS: $design"
