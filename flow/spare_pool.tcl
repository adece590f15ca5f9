# ------------------------------------------------------------------
# spare_pool.tcl
# Spare cells for metal-only changes, and their count
# ------------------------------------------------------------------

# Every spare is named spare_<master>_<number> and every tie cell that
# holds their inputs spare_tie_<number>. The gates keep dont_touch, so
# that repair and the idle-buffer sweep of the clock tree stage leave
# them. Spare flops stay free for the tree builder.

proc spare_is_flop {master} {
  return [string match SDFH* $master]
}

# ------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------

# Free slots on a regular grid inside a box, in microns, away from
# macros and their halos. The slots are ordered row by row, each row
# from alternating ends, so that a round-robin over the types spreads
# every type over the whole box.
proc spare_slots {box count} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [lindex [[lindex [[ord::get_db] getLibs] 0] getSites] 0]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set row_height [expr {[$site getHeight] / double($dbu)}]
  lassign $box x0 y0 x1 y1

  set core [$block getCoreArea]
  set x0 [expr {max($x0, [$core xMin] / double($dbu) + 1.0)}]
  set y0 [expr {max($y0, [$core yMin] / double($dbu))}]
  set x1 [expr {min($x1, [$core xMax] / double($dbu) - 1.0)}]
  set y1 [expr {min($y1, [$core yMax] / double($dbu) - $row_height)}]

  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    lappend blocked [list [expr {[$bbox xMin] / double($dbu) - 1.5}] [expr {[$bbox yMin] / double($dbu) - 1.0}] \
                          [expr {[$bbox xMax] / double($dbu) + 1.5}] [expr {[$bbox yMax] / double($dbu) + 1.0}]]
  }

  set free {}
  set rows [expr {int(floor(($y1 - $y0) / $row_height))}]
  for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {(floor($y0 / $row_height) + $row) * $row_height}]
    if {$y < $y0 || $y > $y1} continue
    set line {}
    for {set x [expr {ceil($x0 / $site_width) * $site_width}]} {$x <= $x1} {set x [expr {$x + $site_width}]} {
      set open 1
      foreach area $blocked {
        lassign $area bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y + $row_height >= $by0 && $y <= $by1} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend line [list $x $y]
      }
    }
    lappend free $line
  }

  # even spacing over the free sites of the box
  set sites 0
  foreach line $free {
    incr sites [llength $line]
  }
  if {$sites < $count} {
    error "spare pool: $count cells do not fit the box $box ($sites free sites)"
  }
  set step [expr {double($sites) / $count}]
  set slots {}
  set index 0
  set next 0.0
  set flip 0
  foreach line $free {
    if {$flip} {
      set line [lreverse $line]
    }
    set flip [expr {!$flip}]
    foreach place $line {
      if {$index >= $next && [llength $slots] < $count} {
        lappend slots $place
        set next [expr {$next + $step}]
      }
      incr index
    }
  }
  return $slots
}

# ------------------------------------------------------------------
# Creation
# ------------------------------------------------------------------

# Types are dealt in turn, a master at a time, over the slots of a box.
# A tie cell comes first in every group of tie_fanout spares and holds
# their inputs low. Spare flops join the clock port's net, and the
# chains are stitched after them.
proc spare_create {box counts prefix_start tie_master tie_fanout clock_port scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set deck {}
  set remaining $counts
  while {[llength $remaining] > 0} {
    set next {}
    foreach {master count} $remaining {
      lappend deck $master
      if {$count > 1} {
        lappend next $master [expr {$count - 1}]
      }
    }
    set remaining $next
  }

  set groups [expr {int(ceil([llength $deck] / double($tie_fanout)))}]
  set slots  [spare_slots $box [expr {[llength $deck] + $groups}]]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set scan_net  [[$block findBTerm $scan_enable] getNet]

  set number $prefix_start
  set held {}
  set tie_net ""
  set in_group $tie_fanout
  set slot 0
  foreach master $deck {
    if {$in_group == $tie_fanout} {
      lassign [lindex $slots $slot] x y
      incr slot
      set tie_name "spare_tie_$number"
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
      $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "spare_low_$number"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend held $tie $tie_net
      set in_group 0
    }

    lassign [lindex $slots $slot] x y
    incr slot
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${master}_$number"]
    incr number
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $scan_net }
        SI      {}
        default { $iterm connect $tie_net }
      }
    }
    if {![spare_is_flop $master]} {
      lappend held $inst
    }
    incr in_group
  }

  # dont_touch refuses every later connection, so it comes last
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $number
}

# The pool of the settings: spare_pool lists master, count beside the
# anchor and count spread over the south and north bands.
proc spare_pool_create {} {
  global spare_pool spare_anchor spare_reach spare_tie spare_tie_fanout spare_bands scan_enable
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set anchor [spare_find $spare_anchor]
  lassign [$anchor getLocation] ax ay
  set ax [expr {$ax / double($dbu)}]
  set ay [expr {$ay / double($dbu)}]

  set near {}
  set spread {}
  foreach {master beside banded} $spare_pool {
    if {$beside > 0} { lappend near $master $beside }
    if {$banded > 0} { lappend spread $master $banded }
  }
  set near_box [list [expr {$ax - $spare_reach}] [expr {$ay - $spare_reach}] \
                     [expr {$ax + $spare_reach}] [expr {$ay + $spare_reach}]]
  set number [spare_create $near_box $near 0 $spare_tie $spare_tie_fanout clk $scan_enable]

  # The banded share is split over the bands in the order given.
  set bands [llength $spare_bands]
  for {set band 0} {$band < $bands} {incr band} {
    set share {}
    foreach {master count} $spread {
      set part [expr {$count / $bands + ($band < $count % $bands ? 1 : 0)}]
      if {$part > 0} { lappend share $master $part }
    }
    set number [spare_create [lindex $spare_bands $band] $share $number $spare_tie $spare_tie_fanout clk $scan_enable]
  }
  puts "spare pool: anchor [$anchor getName] at [format {%.2f %.2f} $ax $ay], box $near_box"
}

proc spare_find {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  error "spare pool: no instance named $prefix"
}

# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------

# The pool's count by master is written after each stage and compared
# with the stage before. A count that falls stops the flow.
# Once the tree is built, the spare flops need no more of the tree
# builder and take dont_touch as the gates do, so that repair leaves
# their master (at 1.1 GHz the setup repair sized one up).
proc spare_flops_hold {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_is_flop [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "spare pool: $held spare flops hold their master"
}

proc spare_pool_check {stage {previous ""}} {
  global work_dir spare_pool
  if {![info exists spare_pool]} return
  set counts {}
  foreach {master beside banded} $spare_pool {
    dict set counts $master 0
  }
  dict set counts tie 0
  set untouched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_tie_* $name]} {
      dict incr counts tie
    } elseif {[string match spare_* $name]} {
      dict incr counts [[$inst getMaster] getName]
      if {![spare_is_flop [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        incr untouched
      }
    }
  }
  set stream [open $work_dir/$stage.pool w]
  dict for {master count} $counts {
    puts $stream "$master $count"
  }
  close $stream
  puts "spare pool after $stage: [join [lmap {m c} $counts {format %s=%d [regsub {_ASAP7_75t_\w+} $m {}] $c}] { }]"
  if {$untouched > 0} {
    error "spare pool: $untouched spare gates lost dont_touch in $stage"
  }
  if {$previous eq ""} return
  set stream [open $work_dir/$previous.pool]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line master count
    if {![dict exists $counts $master] || [dict get $counts $master] < $count} {
      close $stream
      error "spare pool: $master fell from $count after $previous in $stage"
    }
  }
  close $stream
}

# ------------------------------------------------------------------
# Reserve for rev B
# ------------------------------------------------------------------

# Rev B lengthens the paths into the banks and the store's queues
# through spare gates and cannot resize a cell, so rev A repairs those
# paths against a larger setup uncertainty at their clock pins. This
# holds in the flow only.
proc revb_reserve_apply {} {
  global revb_reserve
  if {![info exists revb_reserve]} return
  lassign $revb_reserve patterns uncertainty
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
      error "rev-B reserve: no pin matches $pattern"
    }
    lappend pins {*}$found
  }
  set_clock_uncertainty -setup $uncertainty $pins
  puts "rev-B reserve: setup uncertainty $uncertainty ps at [llength $pins] pins"
}
