# ------------------------------------------------------------------
# pin_order.tcl
# Places pins from a pin order file
# ------------------------------------------------------------------

# A line of the file reads
#   EDGE SPAN LAYER... : PIN...
# and all lines of one edge and span form a group, whose pins are spread
# evenly over the span in file order, west to east or south to north.
# SPAN is all (the core's extent), a range FROM:TO in um, instances
# INST or INST:INST, or section:INST, which reaches halfway to the next
# block on either side.
# A pin is a scalar port, NAME[i], or NAME[a:b] in the order written.
# Successive pins of a group take the listed layers in turn.

proc expand_pins {words} {
  set block [ord::get_db_block]
  set names {}
  foreach word $words {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$base\[$i\]"
      }
    } else {
      lappend names $word
    }
  }
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin order: no port $name"
    }
  }
  return $names
}

# Extent of a span along its edge, in um
proc span_extent {edge span} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set along [expr {$edge in {south north} ? "x" : "y"}]
  if {$span eq "all"} {
    set core [$block getCoreArea]
    if {$along eq "x"} {
      return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
    }
    return [list [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  }
  if {[string match section:* $span]} {
    return [section_extent $along [string range $span 8 end]]
  }
  lassign [split $span :] from to
  if {$to eq ""} {
    set to $from
  }
  if {[string is double -strict $from]} {
    return [list $from $to]
  }
  set low  {}
  set high {}
  foreach name [list $from $to] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "pin order: no instance $name"
    }
    set box [$inst getBBox]
    if {$along eq "x"} {
      lappend low  [$box xMin]
      lappend high [$box xMax]
    } else {
      lappend low  [$box yMin]
      lappend high [$box yMax]
    }
  }
  return [list [expr {[tcl::mathfunc::min {*}$low] / double($dbu)}] \
               [expr {[tcl::mathfunc::max {*}$high] / double($dbu)}]]
}

# An instance's extent along the edge, grown halfway to the next block
# instance on either side, or to the die's edge where none is
proc section_extent {along name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pin order: no instance $name"
  }
  set box  [$inst getBBox]
  set die  [$block getDieArea]
  if {$along eq "x"} {
    lassign [list [$box xMin] [$box xMax] [$die xMin] [$die xMax]] low high west east
  } else {
    lassign [list [$box yMin] [$box yMax] [$die yMin] [$die yMax]] low high west east
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set obox [$other getBBox]
    set olow  [expr {$along eq "x" ? [$obox xMin] : [$obox yMin]}]
    set ohigh [expr {$along eq "x" ? [$obox xMax] : [$obox yMax]}]
    if {$ohigh <= $low} {
      set west [expr {max($west, ($ohigh + $low) / 2)}]
    } elseif {$olow >= $high} {
      set east [expr {min($east, ($high + $olow) / 2)}]
    }
  }
  return [list [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}

# Nearest free track of a layer to a coordinate, in um
proc free_track {layer along position} {
  upvar #0 pin_tracks tracks pin_tracks_used used
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  if {![info exists tracks($layer)]} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks($layer) [lsort -integer -unique [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
  }
  set list   $tracks($layer)
  set target [expr {round($position * $dbu)}]
  set index  [lsearch -sorted -integer -bisect $list $target]
  for {set offset 0} {$offset < [llength $list]} {incr offset} {
    foreach candidate [list [expr {$index - $offset}] [expr {$index + 1 + $offset}]] {
      if {$candidate < 0 || $candidate >= [llength $list]} continue
      set track [lindex $list $candidate]
      if {![info exists used($layer,$track)]} {
        set used($layer,$track) 1
        return [expr {$track / double($dbu)}]
      }
    }
  }
  error "pin order: no free track on $layer"
}

proc place_pin_file {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  # groups in file order
  set groups {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set colon [lsearch -exact $line :]
    if {$colon < 3} {
      error "pin order: bad line: $line"
    }
    set key [lrange $line 0 [expr {$colon - 1}]]
    dict lappend groups $key {*}[expand_pins [lrange $line [expr {$colon + 1}] end]]
  }
  close $channel

  # each group spread over its span
  set placed {}
  dict for {key names} $groups {
    set edge   [lindex $key 0]
    set span   [lindex $key 1]
    set layers [lrange $key 2 end]
    set along  [expr {$edge in {south north} ? "x" : "y"}]
    lassign [span_extent $edge $span] low high
    set count [llength $names]
    set step  [expr {($high - $low) / $count}]
    for {set k 0} {$k < $count} {incr k} {
      set name  [lindex $names $k]
      set layer [lindex $layers [expr {$k % [llength $layers]}]]
      set track [free_track $layer $along [expr {$low + ($k + 0.5) * $step}]]
      switch $edge {
        south { set location [list $track [expr {[$die yMin] / double($dbu)}]] }
        north { set location [list $track [expr {[$die yMax] / double($dbu)}]] }
        west  { set location [list [expr {[$die xMin] / double($dbu)}] $track] }
        east  { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
        default { error "pin order: bad edge $edge" }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      if {[dict exists $placed $name]} {
        error "pin order: $name is listed twice"
      }
      dict set placed $name 1
    }
  }

  # every signal port listed
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
      error "pin order: [$bterm getName] is not listed"
    }
  }
}
