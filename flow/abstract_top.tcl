# ------------------------------------------------------------------
# abstract_top.tcl
# Top abstract and timing model of one corner
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $work_dir/10_final.odb

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# As for the slice, the model is written without the constraints'
# driving cells, which would be counted into every arc.
set views_sdc $work_dir/views.$corner.sdc
set source [open constraints/$design.func.sdc]
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]
read_spef $work_dir/10_final.spef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The writer blocks every layer that the top uses over the whole
# outline, pins included, so no router could reach a pin. The pin shapes,
# grown by their layer's minimum spacing, are cut out of that blockage
# by flow/lef_pin_access.py. The database is only read here.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.blocked.lef

  set tech [ord::get_db_tech]
  set access_path $work_dir/$design.access.txt
  set access [open $access_path w]
  puts $access "units [$tech getDbUnitsPerMicron]"
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $access "layer [$layer getName] [$layer getSpacing]"
    }
  }
  close $access

  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  puts [exec $python flow/lef_pin_access.py --access $access_path \
    $work_dir/$design.blocked.lef $work_dir/$design.lef]
}

report_clock_latency
write_timing_model -library_name $design -cell_name $design $work_dir/$design.$corner.lib
