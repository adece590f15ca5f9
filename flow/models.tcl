# ------------------------------------------------------------------
# models.tcl
# Timing model of one corner on the sign-off's extraction
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $work_dir/10_final.odb

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# As for the abstracts, the model is written from the functional
# constraints without their driving cells, which would be counted into
# every arc.
set views_sdc $work_dir/models.$corner.sdc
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

# The sign-off's extraction gives the vias their resistance, which the
# flow's leaves at none; port paths read up to 16 ps apart between them.
read_spef $::env(MODEL_SPEF)

# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

write_timing_model -library_name $design -cell_name $design $::env(MODEL_LIB)
