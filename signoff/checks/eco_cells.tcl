# ------------------------------------------------------------------
# eco_cells.tcl
# Cells, clock leaves and scan links of a routed level
# ------------------------------------------------------------------
#
# Writes CELLS from DB, one tab-separated line a record:
#   cell NAME MASTER TYPE X Y ORIENT
#   flop NAME CLOCK_NET CLOCK_DRIVER SCAN_FROM SCAN_TO SCAN_ENABLE
# Buffers and inverters are passed through on the scan links, which end
# at a register, a port or "none". Fillers and tap cells are left out.

set db_file    $::env(DB)
set cells_file $::env(CELLS)

if {![file exists $db_file]} {
  puts "ECO CHECK FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

proc passes {inst} {
  regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} [[$inst getMaster] getName]
}

proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} { return $iterm }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# register or port that drives a net, through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [$inst getName] }
    if {![passes $inst]} { return "logic:[$inst getName]" }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm; break }
    }
    if {$input eq "NULL"} { return none }
    set net [$input getNet]
  }
  return none
}

# scan input or scan output port that a register output reaches,
# searched through every buffer and inverter that it drives
proc scan_sink_of {net} {
  set queue [list $net]
  set seen 0
  while {[llength $queue] > 0 && $seen < 256} {
    set queue [lassign $queue net]
    incr seen
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return "port:[$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { continue }
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
        return [$inst getName]
      }
      if {[passes $inst]} {
        set output [output_of $inst]
        if {$output ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return none
}

set out [open $cells_file w]
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} { continue }
  if {[$master isFiller]} { continue }
  lassign [$inst getLocation] x y
  puts $out [join [list cell [$inst getName] [$master getName] [$master getType] $x $y [$inst getOrient]] "\t"]
  incr cells
  if {![$master isSequential] || [$master getType] eq "BLOCK"} { continue }
  if {[string match ICG* [$master getName]]} { continue }
  set clock [pin_of $inst CLK]
  set clock_net NULL
  if {$clock ne "NULL"} { set clock_net [$clock getNet] }
  if {$clock_net eq "NULL"} {
    set clock_name none
    set clock_driver none
  } else {
    set clock_name [$clock_net getName]
    set clock_driver none
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} { set clock_driver [[$iterm getInst] getName] }
    }
  }
  set scan_in [pin_of $inst SI]
  set scan_enable [pin_of $inst SE]
  set output [output_of $inst]
  set from [expr {$scan_in eq "NULL" ? "none" : [source_of [$scan_in getNet]]}]
  set to [expr {$output eq "NULL" ? "none" : [scan_sink_of [$output getNet]]}]
  set enable [expr {$scan_enable eq "NULL" ? "none" : [source_of [$scan_enable getNet]]}]
  puts $out [join [list flop [$inst getName] $clock_name $clock_driver $from $to $enable] "\t"]
  incr flops
}
close $out
puts "[file tail $db_file]: $cells cells, $flops registers in $cells_file"
