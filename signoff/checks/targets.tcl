# ------------------------------------------------------------------
# targets.tcl
# Utilization, channels, threshold mix and pin order
# ------------------------------------------------------------------

set design  $::env(DESIGN)
set role    $::env(ROLE)
set figures $::env(FIGURES)

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# Utilization in percent of the core, lengths in um. The start may miss
# its target by the rounding of the outline to rows and sites. Repair,
# the clock tree and hold buffers may then raise it by the margin that
# the floorplan check gives the placed slice.
set start_utilization  52.0
set start_tolerance    0.5
set final_growth       6.0
set channel_limit      12.0
set slvt_limit         28.0

# A pin snaps to the nearest free track, which may lie past its span.
set pin_span_tolerance 1.0

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "PASS  $message"
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

if {![file exists $::env(DB)]} {
  puts "FAIL  $design: no database $::env(DB)"
  puts "TARGETS CHECK FAIL: 1"
  exit 1
}
read_db $::env(DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    set routed 1
    break
  }
}
set state [expr {$role eq "start" ? "floorplan" : ($routed ? "routed" : "placed")}]
puts "$design: $state database $::env(DB)"

proc um {value} {
  expr {$value / double($::dbu)}
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Taps, fill and decap cells carry no logic.
proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

set output [open $figures w]
proc figure {name value} {
  puts $::output "$name $value"
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# A plain flop is counted at the area of its scan twin, which replaces
# it after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {[physical_only $master]} continue
  if {[regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set master [$db findMaster SDFH$size$suffix]
  }
  set cell_area [expr {$cell_area + [area $master]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary     [format "%.2f %% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

if {$role eq "start"} {
  figure start_utilization_pct $utilization
  if {abs($utilization - $start_utilization) > $start_tolerance} {
    fail "starting utilization $summary, the target is $start_utilization +- $start_tolerance %"
  } else {
    pass "starting utilization $summary, the target is $start_utilization %"
  }
  close $output
  if {$failures > 0} {
    puts "TARGETS CHECK FAIL: $failures"
    exit 1
  }
  puts "TARGETS CHECK PASS"
  exit 0
}

figure utilization_pct $utilization
if {$design eq "tdq_slice"} {
  set growth [expr {$utilization - $start_utilization}]
  if {$growth < -$start_tolerance || $growth > $final_growth} {
    fail [format "final utilization %s, %+.2f points from the starting %.0f %%, the margin is %.0f points" \
      $summary $growth $start_utilization $final_growth]
  } else {
    pass [format "final utilization %s, %+.2f points from the starting %.0f %%" $summary $growth $start_utilization]
  }
}

# ------------------------------------------------------------------
# Cells and threshold mix
# ------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
figure cells $cells
figure slvt_cells $slvt
if {$cells == 0} {
  fail "threshold mix: no standard cells"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set text  [format "SLVT share %.2f %% (%d of %d cells), the limit is %.0f %%" $share $slvt $cells $slvt_limit]
  if {$share > $slvt_limit} {
    fail $text
  } else {
    pass $text
  }
}

# ------------------------------------------------------------------
# Channels between slices
# ------------------------------------------------------------------

if {$design eq "sumbing_tdq"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdq_slice"} {
      lappend slices [list [$inst getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
    }
  }
  set slices [lsort -real -index 1 $slices]
  set widths {}
  set wide   {}
  for {set i 1} {$i < [llength $slices]} {incr i} {
    lassign [lindex $slices [expr {$i - 1}]] west_name - west_edge
    lassign [lindex $slices $i] east_name east_edge
    set width [expr {$east_edge - $west_edge}]
    lappend widths $width
    if {$width < 0 || $width > $channel_limit} {
      lappend wide [format "%s to %s %.2f um" $west_name $east_name $width]
    }
  }
  if {[llength $slices] != 8} {
    fail "channels: [llength $slices] slices, the design has 8"
  } elseif {[llength $wide] > 0} {
    fail "channels: [join $wide {, }], the limit is $channel_limit um"
  } else {
    figure channel_max_um [tcl::mathfunc::max {*}$widths]
    pass [format "channels: 7 between 8 slices, %.2f to %.2f um, the limit is %.0f um" \
      [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $channel_limit]
  }
}

# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

# The pin file is the frozen bus order. A line reads
#   EDGE SPAN LAYER... : PIN...
# and the lines of one edge, span and layer list form a group, whose
# pins take the layers in turn and run west to east or south to north.

proc expand {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
    return [list $word]
  }
  set step [expr {$last >= $first ? 1 : -1}]
  set names {}
  for {set i $first} {$i != $last + $step} {incr i $step} {
    lappend names "$base\[$i\]"
  }
  return $names
}

set pin_file [expr {[info exists ::env(PINS)] ? $::env(PINS) : "flow/$design.pins"}]
if {![file exists $pin_file]} {
  fail "pin order: no pin file $pin_file"
  set groups {}
} else {
  set groups {}
  set channel [open $pin_file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set colon [lsearch -exact $line :]
    if {$colon < 3} {
      fail "pin order: $pin_file has a line without edge, span and layers: $line"
      continue
    }
    set key [lrange $line 0 [expr {$colon - 1}]]
    foreach word [lrange $line [expr {$colon + 1}] end] {
      dict lappend groups $key {*}[expand $word]
    }
  }
  close $channel
}

# edge, layer and position of each placed signal pin
set placed {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  set box  [expr {[llength $pins] > 0 ? [lindex [[lindex $pins 0] getBoxes] 0] : ""}]
  if {$box eq ""} {
    dict set placed [$bterm getName] {none "" 0}
    continue
  }
  set edge none
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  set along [expr {$edge in {south north} ? [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                          : [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  dict set placed [$bterm getName] [list $edge [[$box getTechLayer] getName] $along]
}

# The extent of a span along its edge. A section reaches halfway to the
# next slice on either side, or to the die's edge.
proc span_extent {edge span} {
  global block
  set vertical [expr {$edge in {west east}}]
  if {$span eq "all"} {
    set box $::core
    return [expr {$vertical ? [list [um [$box yMin]] [um [$box yMax]]] : [list [um [$box xMin]] [um [$box xMax]]]}]
  }
  set name [string map {section: ""} $span]
  if {[regexp {^[\d.]+:[\d.]+$} $span]} {
    return [split $span :]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  set box  [$inst getBBox]
  set low  [um [expr {$vertical ? [$box yMin] : [$box xMin]}]]
  set high [um [expr {$vertical ? [$box yMax] : [$box xMax]}]]
  if {![string match section:* $span]} {
    return [list $low $high]
  }
  set from [um [expr {$vertical ? [$::die yMin] : [$::die xMin]}]]
  set to   [um [expr {$vertical ? [$::die yMax] : [$::die xMax]}]]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box  [$other getBBox]
    set other_low  [um [expr {$vertical ? [$other_box yMin] : [$other_box xMin]}]]
    set other_high [um [expr {$vertical ? [$other_box yMax] : [$other_box xMax]}]]
    if {$other_high <= $low} {
      set from [expr {max($from, ($other_high + $low) / 2)}]
    } elseif {$other_low >= $high} {
      set to [expr {min($to, ($high + $other_low) / 2)}]
    }
  }
  return [list $from $to]
}

set listed  {}
set wrong   {}
set expected_order {}
dict for {key names} $groups {
  set edge   [lindex $key 0]
  set span   [lindex $key 1]
  set layers [lrange $key 2 end]
  set extent [span_extent $edge $span]
  if {$extent eq ""} {
    lappend wrong "span $span names no instance"
    continue
  }
  lassign $extent low high
  dict lappend expected_order $edge [list $low $names]
  set k 0
  foreach name $names {
    if {[dict exists $listed $name]} {
      lappend wrong "$name is listed twice"
    }
    dict set listed $name 1
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    incr k
    if {![dict exists $placed $name]} {
      lappend wrong "$name is no port"
      continue
    }
    lassign [dict get $placed $name] found_edge found_layer along
    if {$found_edge ne $edge || $found_layer ne $layer} {
      lappend wrong "$name on $found_layer at the $found_edge edge, the order file says $layer at the $edge edge"
    } elseif {$along < $low - $pin_span_tolerance || $along > $high + $pin_span_tolerance} {
      lappend wrong [format "%s at %.3f um lies outside its span %s (%.2f to %.2f um)" $name $along $span $low $high]
    }
  }
}
dict for {name entry} $placed {
  if {![dict exists $listed $name]} {
    lappend wrong "$name is placed but not in the order file"
  }
}

# Along each edge the pins must follow the groups in span order and the
# pins of a group in file order. Two pins on different layers may share
# a position.
set checked 0
dict for {edge entries} $expected_order {
  set expected {}
  foreach entry [lsort -real -index 0 $entries] {
    lappend expected {*}[lindex $entry 1]
  }
  set before [expr {$edge in {south north} ? "west" : "south"}]
  set previous ""
  foreach name $expected {
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne $edge} continue
    set along [lindex [dict get $placed $name] 2]
    if {$previous ne "" && $along < $previous_along} {
      lappend wrong [format "%s at %.3f um lies %s of %s at %.3f um, which the order file puts before it" \
        $name $along $before $previous $previous_along]
    }
    set previous       $name
    set previous_along $along
    incr checked
  }
}
set edges [dict keys $expected_order]
set edges [expr {[llength $edges] > 1 ? "[join [lrange $edges 0 end-1] {, }] and [lindex $edges end] edges" : "$edges edge"}]

figure pin_order_faults [llength $wrong]
if {[llength $wrong] > 0} {
  foreach line [lrange $wrong 0 9] {
    puts "      $line"
  }
  fail "pin order: [llength $wrong] [expr {[llength $wrong] == 1 ? "fault" : "faults"}] against $pin_file"
} else {
  pass "pin order: $checked pins on the $edges in the order, edges and layers of $pin_file"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

close $output
if {$failures > 0} {
  puts "TARGETS CHECK FAIL: $failures"
  exit 1
}
puts "TARGETS CHECK PASS"
