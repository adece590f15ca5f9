# ------------------------------------------------------------------
# power_grid_slice.tcl
# Slice rails, straps and macro connections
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

# The M6 straps are the slice's supply pins, which the top's M7 straps
# meet over every slice.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers width $strap_width spacing $strap_spacing pitch $strap_pitch offset $strap_offset {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro, which the M5
# straps overhead reach by vias.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

# The scale macro is about one strap pitch wide, so the core grid would
# feed it from a single pair of straps at its edge. It gets M5 straps of
# its own, tied to the M6 straps above.
lassign $scale_macro_strap width spacing pitch offset
define_pdn_grid -name scale_macro -voltage_domains CORE -macro -cells fakeram7_64x21 \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid scale_macro -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid scale_macro -layers {M4 M5}
add_pdn_connect -grid scale_macro -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies

write_db $work_dir/2_power_grid.odb
