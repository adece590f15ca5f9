# ------------------------------------------------------------------
# lef_readback.tcl
# Abstract or final DEF read back and dumped
# ------------------------------------------------------------------

# LEF_READBACK_MODE is lef or def. The lef mode reads the technology LEF
# and then the block's LEF as a library, as a parent design would, and
# dumps the block's master. The def mode reads the final DEF over every
# LEF that it places and dumps the die and the block pins.

set mode $::env(LEF_READBACK_MODE)
if {$mode ni {lef def}} {
  error "LEF_READBACK_MODE is '$mode', not lef or def"
}
set dump_path $::env(LEF_READBACK_DUMP)
set tech_lef $::env(LEF_READBACK_TECH)

proc box_line {kind name box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    error "$kind $name has a shape without a layer"
  }
  return "$kind $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

read_lef -tech $tech_lef
set tech [ord::get_db_tech]
set lines [list "units [$tech getDbUnitsPerMicron]"]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend lines "layer [$layer getName] [$layer getSpacing]"
  }
}

# ------------------------------------------------------------------
# Block abstract as a library cell
# ------------------------------------------------------------------

if {$mode eq "lef"} {
  read_lef -library $::env(LEF_READBACK_LEF)
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] eq $::env(LEF_READBACK_CELL)} {
        lappend masters $master
      }
    }
  }
  if {[llength $masters] != 1} {
    error "$::env(LEF_READBACK_LEF) holds [llength $masters] macros named $::env(LEF_READBACK_CELL)"
  }
  set master [lindex $masters 0]
  set origin [$master getOrigin]
  lappend lines "macro [$master getName] [$master getType]"
  lappend lines "outline [lindex $origin 0] [lindex $origin 1] [$master getWidth] [$master getHeight]"

  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lines "pin $name [$mterm getIoType] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend lines [box_line rect $name $box]
      }
    }
  }

  foreach box [$master getObstructions] {
    lappend lines [box_line obs - $box]
  }
}

# ------------------------------------------------------------------
# Final DEF over the kit and block LEFs
# ------------------------------------------------------------------

if {$mode eq "def"} {
  foreach lef $::env(LEF_READBACK_LEFS) {
    if {$lef ne $tech_lef} {
      read_lef -library $lef
    }
  }
  read_def $::env(LEF_READBACK_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lappend lines "design [$block getName]"
  lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend lines "pin $name [$bterm getIoType] [$bterm getSigType]"
    foreach bpin [$bterm getBPins] {
      lappend lines "placement $name [$bpin getPlacementStatus]"
      foreach box [$bpin getBoxes] {
        lappend lines [box_line rect $name $box]
      }
    }
  }

  # Supply stripes on the layers of the supply pins, for the GDS
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} continue
        lappend lines [box_line stripe [$net getName] $box]
      }
    }
  }
}

set dump [open $dump_path w]
puts $dump [join $lines \n]
close $dump
puts "lef_readback: $mode dump of [llength $lines] lines in $dump_path"
