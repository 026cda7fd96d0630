# ----------------------------------------------------------------------
# pdn.tcl : power grid from followpin rails to the M9 mesh
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 2_floorplan.odb ss

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $strap_m5 width pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -pitch $pitch -offset $offset
lassign $strap_m6 width pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $pitch -offset $offset
lassign $strap_m7 width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset
lassign $mesh_m8 width pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -offset $offset
lassign $mesh_m9 width pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these layers break the kit's cut spacing,
# so their cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width, so M5
# straps over each macro pick them up and meet the core grid's M6.
define_pdn_grid -name sram -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
lassign $macro_strap_m5 width pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
