# ------------------------------------------------------------------
# eco_top.tcl
# Routed top timed and mended for patched slices
# ------------------------------------------------------------------

# BLOCK_DIR names the patched slice's views, which libraries.tcl and
# corners.tcl read in place of the frozen ones. The top's database and
# parasitics are taken from ECO_START.
source flow/libraries.tcl
source flow/corners.tcl

# The port budgets count from the register nearest the tree's mean
# arrival when the constraints are read, so the parasitics are read on
# both sides of them.
set ::clock_tree_built 1
read_db $::env(ECO_START)
source $platform/setRC.tcl
set start_spef [file rootname $::env(ECO_START)].spef
foreach scene $repair_corners {
  read_spef -corner $scene $start_spef
}
read_constraints constraints/$design.func.sdc
set_propagated_clock [all_clocks]
foreach scene $repair_corners {
  read_spef -corner $scene $start_spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
puts "eco top before: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"

# ------------------------------------------------------------------
# Paths that the patch brought to the slices' pins
# ------------------------------------------------------------------

# A slice input that rev A left unread had no check, so the top's repair
# never timed the wire to it. Only the cells on paths that now fail may
# change, with the buffers and inverters that the same register drives
# through them to other slices, and their nets.
proc buffer_tree {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$inst getName] ni $found} {
        lappend found [$inst getName]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

set changeable {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach name [buffer_tree [$iterm getNet]] {
            dict set changeable $name 1
          }
        }
      }
    } else {
      dict set changeable [$inst getName] 1
    }
  }
}
puts "eco top: [dict size $changeable] cells on failing paths and their buffer trees"

# Rev B changes no cell of the top, so a path that fails with the new
# slice views stops the run, and is mended in rev A.
if {[dict size $changeable] > 0} {
  error "eco top: [dict size $changeable] cells on failing paths, and rev B may change no cell of the top"
}

set start_master {}
set start_place  {}
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place  [$inst getName] [$inst getLocation]
}

if {[dict size $changeable] > 0} {
  set touched {}
  foreach name [dict keys $changeable] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $changeable [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend held_cells [$inst getName]
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
      lappend held_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]

  # Repair legalizes what it changes, and would shift the neighbours
  # too, so every cell that it may not change is locked meanwhile.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changeable [$inst getName]]} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets $held_nets]

  # cells that repair added or resized, and their nets
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $start_master $name] || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
      lappend repaired $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
    }
  }

  # Fill goes only around those cells, and every other cell is locked.
  set window [expr {round(4.0 * $units)}]
  set boxes {}
  foreach inst $repaired {
    lassign [$inst getLocation] x y
    lappend boxes [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]
  }
  set unfilled 0
  foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach {x0 y0 x1 y1} $boxes {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbInst_destroy $inst
        incr unfilled
        break
      }
    }
  }
  set movable {}
  foreach inst $repaired {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco top: [llength $repaired] cells added or resized, $unfilled fillers taken out"

  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco top: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $work_dir/eco.congestion.rpt
  detailed_route -output_drc $work_dir/eco.drc.rpt -verbose 1
  check_wiring
  puts "antenna: [check_antennas -report_file $work_dir/eco.antenna.rpt] nets over the rules"

  filler_placement -prefix ECO_FILLER_ $filler_cells
  global_connect
  check_placement -verbose
  check_supplies
}

set moved {}
dict for {name place} $start_place {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
puts "eco top: [llength $moved] cells of rev A moved"

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

write_db      $work_dir/10_final.odb
write_def     $work_dir/10_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $work_dir/10_final.v

if {[dict size $changeable] > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work_dir/10_final.spef
  foreach scene $repair_corners {
    read_spef -corner $scene $work_dir/10_final.spef
  }
} else {
  file copy -force $start_spef $work_dir/10_final.spef
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

puts "eco top after: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps"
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
report_design_area
