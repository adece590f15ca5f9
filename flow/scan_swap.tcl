# ------------------------------------------------------------------
# scan_swap.tcl
# Replaces every flop by its scan twin
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $work_dir/2_power_grid.odb

# DFFHQNxN and SDFHxN share the pins CLK, D and QN, so the twin takes the
# flop's name and nets and adds SE and SI. SI stays open until the chains
# are stitched by location after global placement.
set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} continue
  set name [$inst getName]
  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [$db findMaster SDFH$size$suffix] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_net
  odb::dbInst_destroy $inst
  incr swapped
}

global_connect
check_supplies

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan swap: $plain flops have no scan twin"
}

write_db $work_dir/3_scan_swap.odb
