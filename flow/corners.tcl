# ------------------------------------------------------------------
# corners.tcl
# Slow and fast timing scenes in one session
# ------------------------------------------------------------------

# libraries.tcl has read the slow corner. The fast cells are read beside
# them, and each scene takes its own set, the SRAMs' typical view in both.
set scene_libraries {}
foreach scene $repair_corners {
  set tag $corner_tag($scene)
  set files {}
  foreach vt $vts {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  if {$scene ne $corner} {
    foreach file $files {
      read_liberty $file
    }
  }
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }

  # hardened blocks of this level, in their own view of the corner
  if {[info exists block_libs]} {
    set block_lib [dict get $block_libs $scene]
    if {$scene ne $corner} {
      read_liberty $block_lib
    }
    lappend files $block_lib
  }
  dict set scene_libraries $scene $files
}
dict for {scene files} $scene_libraries {
  define_scene $scene -liberty $files
}
