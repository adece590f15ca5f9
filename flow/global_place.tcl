# ------------------------------------------------------------------
# global_place.tcl
# Global placement and scan chains stitched by location
# ------------------------------------------------------------------

source flow/libraries.tcl
open_stage 3_scan_swap

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net  [[$inst findITerm $next] getNet]
  }
  return ""
}

# Net at a port or at INSTANCE/PIN, made if the pin has none
proc chain_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst  [$block findInst [file dirname $name]]
  set iterm [$inst findITerm [file tail $name]]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "scan_[string map {/ _ . _} $name]"]
  }
  return [$iterm getNet]
}

# Drivers that nothing reads any more, such as the constant on scan_out
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead $input
  }
}

# Location of a port or of INSTANCE/PIN, in database units
proc pin_location {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inst [$block findInst [file dirname $name]]
  lassign [[$inst findITerm [file tail $name]] getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
  return [list $x $y]
}

# Where a chain's ends lie close together, as in the slice, the flops of a
# clock are split into one column per chain, and each chain runs north
# through the west half of its column and back south through the east
# half. Where its ends lie far apart along the strip, as in the top, the
# flops are split into one band per chain, each walked from the start's
# end to the end's. A synchronizer's second stage follows its first in
# the chain, so that the first stage feeds no other flop.
proc stitch_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  set second {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string first .stage2 $name] >= 0} {
      set first [$block findInst [string map {.stage2 .stage1} $name]]
      if {$first ne "NULL"} {
        dict set second [$first getName] $inst
        continue
      }
    }
    lassign [$inst getLocation] x y
    dict lappend flops [clock_source [$inst findITerm CLK]] [list $x $y $inst]
  }
  set by_clock {}
  foreach chain $chains {
    dict lappend by_clock [lindex $chain 0] $chain
  }
  dict for {clock specs} $by_clock {
    if {![dict exists $flops $clock]} {
      error "scan: no flops on $clock"
    }
    set die     [$block getDieArea]
    set count   [llength [dict get $flops $clock]]
    set columns [llength $specs]
    lassign [lindex $specs 0] clock start end
    lassign [pin_location $start] start_x start_y
    lassign [pin_location $end] end_x end_y
    set along [expr {abs($end_x - $start_x) > [$die dx] / 4}]
    set members [lsort -integer -index [expr {$along ? 1 : 0}] [dict get $flops $clock]]
    for {set c 0} {$c < $columns} {incr c} {
      lassign [lindex $specs $c] clock start end
      set part [lrange $members [expr {$c * $count / $columns}] [expr {($c + 1) * $count / $columns - 1}]]
      if {$along} {
        set order [lsort -integer [expr {$end_x < $start_x ? "-decreasing" : "-increasing"}] -index 0 $part]
      } else {
        set half  [expr {[llength $part] / 2}]
        set order [concat \
          [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]] \
          [lsort -integer -decreasing -index 1 [lrange $part $half end]]]
      }
      set insts {}
      foreach member $order {
        set inst [lindex $member 2]
        lappend insts $inst
        if {[dict exists $second [$inst getName]]} {
          lappend insts [dict get $second [$inst getName]]
        }
      }
      set net [chain_net $start]
      foreach inst $insts {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
        }
        set net [$output getNet]
      }
      set port [$block findBTerm $end]
      set old  [$port getNet]
      $port connect $net
      remove_dead $old
      puts "scan: chain $start to $end, [llength $insts] flops on $clock"
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan: [$inst getName] is on no chain"
    }
  }
}

# ------------------------------------------------------------------
# Spare pool and unread flops
# ------------------------------------------------------------------

# A flop that rev A keeps without a reader stands beside the anchor,
# where the rev-B logic that reads it lies.
if {[info exists spare_pool]} {
  set anchor [spare_find $spare_anchor]
  foreach prefix $unread_flops {
    set inst [spare_find $prefix]
    lassign [$anchor getLocation] x y
    $inst setLocation [expr {$x + [[$anchor getMaster] getWidth]}] $y
    puts "spare pool: [$inst getName] placed beside [$anchor getName]"
  }
  spare_pool_create
}

stitch_chains $scan_chains
check_constraints
spare_pool_check 4_global_place

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end
report_worst_slack -max
report_tns
report_design_area

write_db $work_dir/4_global_place.odb
