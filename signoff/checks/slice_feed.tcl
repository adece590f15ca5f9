# ------------------------------------------------------------------
# slice_feed.tcl
# Where the top's supply vias land on each slice's supply pins
# ------------------------------------------------------------------

# The top feeds each slice only where its M6-to-M7 vias land on the
# slice's M6 supply pins. Their centres are written in the slice's own
# coordinates. A via over a slice but off its pins, or a rail without
# one, ends the check.

set db_file     $::env(DB)
set points_file $::env(POINTS)

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc contains {box x y} {
  expr {[lindex $box 0] <= $x && $x <= [lindex $box 2] && [lindex $box 1] <= $y && $y <= [lindex $box 3]}
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdq_slice"} { lappend slices $inst }
}
if {[llength $slices] == 0} {
  puts "SLICE FEED FAIL: $db_file holds no tdq_slice instance"
  exit 1
}

set out    [open $points_file w]
set failed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
  set bbox [$inst getBBox]
  set inst_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    # the slice's M6 pin shapes of this net, in the top's coordinates
    set pins {}
    set mterm [[$inst getMaster] findMTerm $net_name]
    if {$mterm eq "NULL"} {
      puts "SLICE FEED FAIL: tdq_slice has no $net_name pin"
      exit 1
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} { continue }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    # the top's vias from M6 to M7 on this net over the slice
    set count 0
    set stray 0
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layers {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} { lappend layers [$layer getName] }
        }
        if {[lsearch $layers M6] < 0 || [lsearch $layers M7] < 0} { continue }
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {![overlaps $box $inst_box]} { continue }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set on_pin 0
        foreach pin $pins {
          if {[contains $pin $x $y]} { set on_pin 1; break }
        }
        if {!$on_pin} { incr stray; continue }
        # back into the slice's own coordinates
        set point [odb::Point $x $y]
        set inverse [odb::dbTransform]
        $inverse setOrient [$transform getOrient]
        $inverse setOffset [$transform getOffset]
        $inverse invert
        $inverse apply $point
        puts $out [format "%s %s %.3f %.3f" [$inst getName] $net_name \
          [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]]
        incr count
      }
    }
    puts [format "%-10s %s: %d vias from M6 to M7 on its pins, %d off them" [$inst getName] $net_name $count $stray]
    if {$count == 0 || $stray > 0} { set failed 1 }
  }
}
close $out
if {$failed} {
  puts "SLICE FEED FAIL: a slice has a rail without a via on its pins, or a via off them"
  exit 1
}
puts "slice feed points in $points_file"
