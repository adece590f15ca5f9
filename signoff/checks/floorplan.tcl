# ------------------------------------------------------------------
# floorplan.tcl
# Floorplan and scan targets of a placed level
# ------------------------------------------------------------------

# openroad -exit signoff/checks/floorplan.tcl, with DESIGN and DEF set

set design   $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   slow
source flow/$design.settings.tcl

# ------------------------------------------------------------------
# Targets from the specification
# ------------------------------------------------------------------

array set target {
  tdq_slice,utilization     0.52
  tdq_slice,placed_margin   0.06
  tdq_slice,pin_layers      {south {M3 M5}}
  tdq_slice,supply_layer    M6
  tdq_slice,top_layer       M6
  tdq_slice,chains          4
  tdq_slice,band_fill       0.80

  sumbing_tdq,pin_layers    {south {M5 M7} west {M4 M6}}
  sumbing_tdq,supply_layer  M9
  sumbing_tdq,top_layer     M7
  sumbing_tdq,chains        5
  sumbing_tdq,band_fill     0.80
  sumbing_tdq,slices        8
  sumbing_tdq,channel       12.0
  sumbing_tdq,strip         25.0
}

# At most one pin on every second track along any 10 um of an edge
set pin_window    10.0
set pin_track_use 0.5

set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x21} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists block_views]} {
  foreach view $block_views {
    if {[file extension $view] eq ".lef"} {
      read_lef $view
    }
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "PASS  $message"
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc layer_index {name} {
  lsearch -exact $::layers $name
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

# The slice's outline is frozen, so its settings give the core height
# that the starting utilization gave, and the placed utilization below
# is held to the target.
if {[info exists target($design,utilization)]} {
  if {![info exists core_height]} {
    fail "settings: no core height for the frozen outline"
  } elseif {abs([um [$core dy]] - $core_height) > 0.001} {
    fail "settings: core height $core_height um, the DEF's core is [um [$core dy]] um high"
  } else {
    pass "settings: core height $core_height um"
  }
}

foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[layer_index $highest] > [layer_index $target($design,top_layer)]} {
    fail "settings: $kind layers $range reach above $target($design,top_layer)"
  } else {
    pass "settings: $kind layers $range"
  }
}

if {$supply_pin_layer ne $target($design,supply_layer)} {
  fail "settings: supply pins on $supply_pin_layer, the target is $target($design,supply_layer)"
} else {
  pass "settings: supply pins on $supply_pin_layer"
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed    [expr {($cell_area + $macro_area) / $core_area}]
set summary   [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $placed}] $cell_area $macro_area $core_area]
if {[info exists target($design,utilization)]} {
  set low  $target($design,utilization)
  set high [expr {$low + $target($design,placed_margin)}]
  if {$placed < $low - 0.01 || $placed > $high} {
    fail "$summary lies outside [expr {round(100 * $low)}] to [expr {round(100 * $high)}] %"
  } else {
    pass $summary
  }
} else {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  pass [format "utilization %.1f %% of the die (cells %.0f um2, macros %.0f um2, die %.0f um2), which follows from the slices" \
    [expr {100 * ($cell_area + $macro_area) / $die_area}] $cell_area $macro_area $die_area]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}

if {$design eq "tdq_slice"} {
  set banks {}
  set scale {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeram_256x64 { lappend banks $inst }
      fakeram7_64x21 { lappend scale $inst }
    }
  }
  if {[llength $banks] != 4 || [llength $scale] != 1} {
    fail "macros: [llength $banks] banks and [llength $scale] scale macros, the target is 4 and 1"
  }

  # banks against the side edges, pins facing the channel
  set south_edge [expr {[um [$core yMin]] + $south_band}]
  foreach inst $banks {
    regexp {g_bank\\?\[(\d)} [$inst getName] -> index
    set bank($index) $inst
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set west   [expr {$index < 2}]
    set want   [expr {$west ? "MY" : "R0"}]
    set edge   [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set bottom [um [$box yMin]]
    set in_band [expr {$bottom >= $south_edge - 0.3 && [um [$box yMax]] <= $south_edge + $store_band + 0.3}]
    if {$orient ne $want || !$edge} {
      fail "macros: bank $index is $orient at x [um [$box xMin]]; the target is $want against the [expr {$west ? "west" : "east"}] core edge"
    } elseif {!$in_band} {
      fail "macros: bank $index at y $bottom lies outside the store band from $south_edge um"
    } else {
      pass "macros: bank $index $orient at ([um [$box xMin]], $bottom), pins facing the channel"
    }
  }

  # scale macro just north of bank 1
  foreach inst $scale {
    set box   [$inst getBBox]
    set north [um [[$bank(1) getBBox] yMax]]
    if {[$inst getOrient] ne "MY" || [$box xMin] != [$core xMin] || [um [$box yMin]] < $north || [um [$box yMin]] > $north + 2.0} {
      fail "macros: the scale macro is [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]); the target is MY just north of bank 1"
    } else {
      pass "macros: scale macro MY at ([um [$box xMin]], [um [$box yMin]]), north of bank 1"
    }
  }
}

if {$design eq "sumbing_tdq"} {
  set row {}
  foreach inst $macros {
    if {[regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
      lappend row [list $index $inst]
    }
  }
  set row [lsort -integer -index 0 $row]
  set wrong {}
  set previous ""
  foreach entry $row {
    lassign $entry index inst
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "u_slice$index is [$inst getOrient]"
    }
    if {abs([um [$box yMin]] - $target($design,strip)) > 0.5} {
      lappend wrong "u_slice$index stands at y [um [$box yMin]]"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < 0 || $channel > $target($design,channel)} {
        lappend wrong "the channel west of u_slice$index is $channel um"
      }
    }
    set previous $inst
  }
  if {[llength $row] != $target($design,slices)} {
    fail "macros: [llength $row] slices, the target is $target($design,slices)"
  } elseif {[llength $wrong] > 0} {
    fail "macros: [join $wrong {; }]"
  } else {
    pass "macros: $target($design,slices) slices in one row, R0, over a strip of $target($design,strip) um, channels up to $target($design,channel) um"
  }
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# no standard cell inside a macro's halo
lassign $macro_halo halo_x halo_y
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "keep-outs: $intruders cells inside macro halos"
} else {
  pass "keep-outs: no cell inside the macro halos of $halo_x x $halo_y um"
}

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

proc band_fill {name x0 y0 x1 y1} {
  global block target design
  set used 0.0
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} continue
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  set fill [expr {$used / (($x1 - $x0) * ($y1 - $y0))}]
  if {$fill > $target($design,band_fill)} {
    fail [format "bands: %s is %.0f %% full, above %.0f %%" $name [expr {100 * $fill}] [expr {100 * $target($design,band_fill)}]]
  } else {
    pass [format "bands: %s %.0f %% full" $name [expr {100 * $fill}]]
  }
}

set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]

if {$design eq "tdq_slice"} {
  set bank_boxes [lmap index {0 1 2 3} {$bank($index) getBBox}]
  set store_y0   [um [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMin}]]]
  set store_y1   [um [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMax}]]]
  set channel_x0 [um [[$bank(0) getBBox] xMax]]
  set channel_x1 [um [[$bank(2) getBBox] xMin]]
  band_fill "south band"    $core_x0    $core_y0  $core_x1    $store_y0
  band_fill "store channel" $channel_x0 $store_y0 $channel_x1 $store_y1
  band_fill "combine band"  $core_x0    $store_y1 $core_x1    $core_y1
}

if {$design eq "sumbing_tdq"} {
  set strip_y1 [um [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]]
  band_fill "south strip" $core_x0 $core_y0 $core_x1 [expr {$strip_y1 - $halo_y}]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

array set allowed $target($design,pin_layers)
set wrong 0
set count 0
array set along_edge {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $target($design,supply_layer)} {
          incr wrong
          puts "      supply pin [$bterm getName] on $layer"
        }
        continue
      }
      incr count
      set edges {}
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      set edge [lindex $edges 0]
      if {[llength $edges] != 1 || ![info exists allowed($edge)] || $layer ni $allowed($edge)} {
        incr wrong
        if {$wrong <= 5} {
          puts "      [$bterm getName] on $layer at edge [join $edges /]"
        }
        continue
      }
      set position [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend along_edge($edge,$layer) [um $position]
    }
  }
}
if {$wrong > 0} {
  fail "pins: $wrong pins off their edges or layers ($target($design,pin_layers))"
} else {
  pass "pins: $count signal pins on $target($design,pin_layers), supply pins on $target($design,supply_layer)"
}

# pin density against the tracks of each layer
set worst 0.0
set worst_place ""
foreach key [array names along_edge] {
  lassign [split $key ,] edge layer
  set pitch [um [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set capacity [expr {$pin_window / $pitch * $pin_track_use}]
  set positions [lsort -real $along_edge($key)]
  set first 0
  for {set last 0} {$last < [llength $positions]} {incr last} {
    while {[lindex $positions $last] - [lindex $positions $first] > $pin_window} {
      incr first
    }
    set share [expr {($last - $first + 1) / $capacity}]
    if {$share > $worst} {
      set worst $share
      set worst_place [format "%s edge on %s near %.1f um" $edge $layer [lindex $positions $last]]
    }
  }
}
if {$worst > 1.0} {
  fail [format "pin density: %.0f %% of the allowed pins in %.0f um, %s" [expr {100 * $worst}] $pin_window $worst_place]
} else {
  pass [format "pin density: at most %.0f %% of one pin every second track in any %.0f um (%s)" [expr {100 * $worst}] $pin_window $worst_place]
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set high 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [layer_index [$layer getName]] > [layer_index $target($design,top_layer)]} {
      incr high
    }
  }
}
if {$high > 0} {
  fail "routing layers: $high signal shapes above $target($design,top_layer)"
} else {
  pass "routing layers: no signal wire above $target($design,top_layer)"
}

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

# Scan inputs, ports and block pins reachable from a net through buffers
# and inverters, which timing repair may put on a chain
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_macro $inst] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[string match BUF* $name] || [string match HB* $name] || [string match INV* $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Net at a port or at INSTANCE/PIN
proc chain_start {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [[$inst findITerm [file tail $name]] getNet]
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set on_chain([$inst getName]) 0
  }
}

if {[llength $scan_chains] != $target($design,chains)} {
  fail "chains: the settings name [llength $scan_chains] chains, the target is $target($design,chains)"
}
set lengths {}
foreach chain $scan_chains {
  lassign $chain clock start end
  set net    [chain_start $start]
  set loads  [scan_loads $net]
  set length 0
  set clocks {}
  # a flop's output may also reach functional ports, so the chain goes on
  # wherever exactly one scan input follows
  set next [lsearch -all -inline -index 0 $loads flop]
  while {[llength $next] == 1} {
    set inst [lindex $next 0 1]
    if {$on_chain([$inst getName])} {
      break
    }
    set on_chain([$inst getName]) 1
    incr length
    lappend clocks [clock_source [$inst findITerm CLK]]
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    set next  [lsearch -all -inline -index 0 $loads flop]
  }
  set ports  [lmap load [lsearch -all -inline -index 0 $loads port] {lindex $load 1}]
  set clocks [lsort -unique $clocks]
  if {[llength $next] > 0 || $end ni $ports} {
    fail "chains: $start runs through $length flops and then reaches [llength $next] scan inputs and ports [join $ports {, }]"
  } elseif {$clocks ne [list $clock]} {
    fail "chains: $start to $end holds flops of [join $clocks {, }], the target is $clock alone"
  } else {
    lappend lengths $length
  }
}

# chains through the slices, from each slice's scan_out to the next one's scan_in
if {$design eq "sumbing_tdq"} {
  set broken {}
  for {set c 0} {$c < 4} {incr c} {
    set from "scan_in\[$c\]"
    for {set s 0} {$s < $target($design,slices)} {incr s} {
      set to "u_slice$s/scan_in\[$c\]"
      if {[scan_loads [chain_start $from]] ne [list [list block $to]]} {
        lappend broken "$from to $to"
      }
      set from "u_slice$s/scan_out\[$c\]"
    }
  }
  if {[llength $broken] > 0} {
    fail "chains: no link [join $broken {; }]"
  } else {
    pass "chains: chains 0 to 3 run from scan_in through every slice in order"
  }
}

set missing 0
foreach {name flag} [array get on_chain] {
  if {!$flag} {
    incr missing
  }
}
if {$missing > 0} {
  fail "chains: $missing of $flops scan flops are on no chain"
} elseif {[llength $lengths] == [llength $scan_chains]} {
  pass "chains: [llength $lengths] chains of [join $lengths {, }] flops, one clock each, hold all $flops scan flops"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
