# ------------------------------------------------------------------
# libraries.tcl
# Kit views, design settings and strict constraint reading
# ------------------------------------------------------------------

set design   $::env(DESIGN)
set work_dir $::env(WORK_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
source flow/$design.settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set vts      {LVT RVT SLVT}
array set vt_tag {LVT L RVT R SLVT SL}
set macros   {fakeram_256x64 fakeram7_64x21}

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}
foreach macro $macros {
  lappend cell_lefs $platform/lef/$macro.lef
}

# ------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------

# The flow times at the slow corner. Views of a block are written one
# corner a session, so that no view takes another corner's delays.
array set corner_tag {slow SS typical TT fast FF}
set tag $corner_tag($corner)
foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# hardened blocks of this level
if {[info exists block_views]} {
  foreach view $block_views {
    switch [file extension $view] {
      .lef { lappend cell_lefs $view }
      .lib { read_liberty $view }
    }
  }
}

# Repair keeps to the cells that synthesis may use: flops of the first
# threshold with a scan twin, and no weak xp cells.
set barred {*xp*_ASAP7* *x1p*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
foreach vt [lrange $vts 1 end] {
  lappend barred SDFH*_ASAP7_75t_$vt_tag($vt)
}
set_dont_use $barred

# A level may free some of them for its own repair.
if {[info exists repair_cells]} {
  unset_dont_use $repair_cells
}

# ------------------------------------------------------------------
# Strict constraints
# ------------------------------------------------------------------

# A query in a constraint file that matches nothing stops the stage. The
# timer would only warn and drop the constraint.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
      if {[llength $args] == 1} {
        foreach pattern [lindex $args 0] {
          if {[llength [::strict_QUERY -quiet $pattern]] == 0} {
            error "constraint matches nothing: QUERY $pattern"
          }
        }
      }
      ::strict_QUERY {*}$args
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ::strict_$query $query
  }
  if {$failed} {
    error $message
  }
}

# Every endpoint must be timed and every input and output must have a delay.
# An input that nothing reads is listed as an untimed endpoint once its
# delay refers to a register's clock pin behind the tree, so such inputs
# alone do not fail the check.
proc check_constraints {} {
  with_output_to_variable report {set clean [check_setup -verbose]}
  puts -nonewline $report
  if {$clean} {
    return
  }
  set unread {}
  foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      lappend unread [get_full_name $port]
    }
  }
  foreach line [split $report \n] {
    if {[string match "  *" $line] && [string trim $line] ni $unread} {
      error "constraints leave paths or ports untimed"
    }
  }
}

# ------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------

source flow/spare_pool.tcl

proc open_stage {name} {
  global work_dir design
  read_db $work_dir/$name.odb
  read_constraints constraints/$design.func.sdc
  source $::platform/setRC.tcl
}

# ------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------

# Every macro is placed inside the core, on the manufacturing grid and on
# a row boundary, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    if {($y0 - [$core yMin]) % $row_height != 0} {
      error "macro $name is off the row grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
}

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

proc check_supplies {} {
  set block [ord::get_db_block]
  set open  0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
}
