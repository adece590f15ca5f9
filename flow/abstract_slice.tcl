# ------------------------------------------------------------------
# abstract_slice.tcl
# Slice abstract and timing model of one corner
# ------------------------------------------------------------------

source flow/libraries.tcl
open_stage 5_detail_place

# Every layer the slice uses is blocked over its whole outline, so the top
# routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef
}

# The model comes from the placed slice with an ideal clock, so the top's
# figures through it are estimates until the slice is routed.
estimate_parasitics -placement
write_timing_model -library_name $design -cell_name $design $work_dir/$design.$corner.lib
