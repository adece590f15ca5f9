# ------------------------------------------------------------------
# power_grid_top.tcl
# Strip rails, straps over the slices and the bump mesh
# ------------------------------------------------------------------

source flow/libraries.tcl
read_db $work_dir/1_floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M1 and M2 rails and M5 and M6 straps feed the strip's cells, and M7
# straps run up to the slices. The M8 straps cross the whole die, and the
# M9 straps under the bumps are the die's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers width $strap_width spacing $strap_spacing pitch $strap_pitch offset $strap_offset {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -starts_with POWER
}
foreach connection $strap_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------

# Over each slice its own M7 straps, twice as dense as the strip's, take
# the place of the core grid's and meet the slice's M6 supply pins.
lassign $slice_strap layer width spacing pitch offset
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $blocks -halo [list 0 0 0 0]
add_pdn_stripe -grid slices -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies

write_db $work_dir/2_power_grid.odb
