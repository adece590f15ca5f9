# ------------------------------------------------------------------
# clock_tree.tcl
# Clock tree of clk and legal placement
# ------------------------------------------------------------------

source flow/libraries.tcl
open_stage 5_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The clock trunks will be routed on M5 and M6, whose resistance is less
# than half of the platform's estimate.
set_wire_rc -clock -layer $clock_wire_layer

# The SRAMs and clock gates are sinks of the register tree, each macro on
# a leaf of its own, so no separate macro tree is built.
set root_options {}
if {[info exists clock_root_buffer]} {
  set root_options [list -root_buf $clock_root_buffer]
}
clock_tree_synthesis {*}$root_options -buf_list $clock_buffers -max_slew $clock_max_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Scan chains in leaf order
# ------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so most
# links ran between two leaves, whose skew at the fast corner cost a hold
# buffer on almost every link. Each chain keeps its flops, but the flops
# of one leaf now follow each other, in the order in which the chain
# first reached that leaf.

# Scan inputs and ports reached from a net through buffers and inverters,
# and the first pin on the way to each
proc chain_loads {net} {
  set found {}
  set queue [list [list $net ""]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current entry
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set first  [expr {$entry eq "" ? $iterm : $entry}]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $first]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $first]
      }
    }
  }
  return $found
}

# Buffers and inverters that drive nothing any more. The spare pool keeps
# dont_touch and stays.
proc remove_idle_buffers {} {
  set removed 1
  set count 0
  while {$removed > 0} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      incr count
    }
  }
  return $count
}

set block [ord::get_db_block]
set cross_before 0
set cross_after  0
foreach chain $scan_chains {
  lassign $chain clock start end

  # walk the chain as stitched
  set flops {}
  set start_pin [$block findBTerm $start]
  if {$start_pin eq "NULL"} {
    set start_pin [$block findITerm $start]
  }
  set source [$start_pin getNet]
  set net $source
  while 1 {
    set loads [chain_loads $net]
    set next  [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] != 1} break
    lassign [lindex $next 0] kind inst entry
    if {[llength $flops] == 0} {
      set source [[$inst findITerm SI] getNet]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail [lsearch -inline -index 1 [lsearch -all -inline -index 0 $loads port] [$block findBTerm $end]]
  if {[llength $next] != 0 || $tail eq ""} {
    error "scan: $start does not reach $end through single links"
  }
  set tail [lindex $tail 2]

  # group by leaf, a synchronizer's second stage staying behind its first
  set leaves {}
  set previous ""
  foreach inst $flops {
    if {$previous ne "" && [string map {.stage2 .stage1} [$inst getName]] eq [$previous getName]
        && [string first .stage2 [$inst getName]] >= 0} {
      dict lappend leaves $leaf $inst
    } else {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $inst
    }
    set previous $inst
  }
  set order [concat {*}[dict values $leaves]]

  # count links between leaves
  foreach list [list $flops $order] counter {cross_before cross_after} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      if {[[[lindex $list $i] findITerm CLK] getNet] ne [[[lindex $list $i-1] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }

  # stitch again in the new order
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $source
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
  puts "scan: $start to $end, [llength $order] flops on [dict size $leaves] leaves"
}
puts "scan: links between leaves, $cross_before before and $cross_after after, [remove_idle_buffers] idle buffers removed"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_cts -out_file $work_dir/6_clock_tree.cts.rpt
report_clock_latency
report_clock_skew
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    report_arrival [get_pins [$inst getName]/clk]
  }
}
report_design_area

spare_pool_check 6_clock_tree 5_detail_place
write_db $work_dir/6_clock_tree.odb
