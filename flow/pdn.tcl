# Power grid

read_db $::env(PREVIOUS_DB)

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core rails, thin M5 straps and the upper mesh
# Rails under an M8 strap of the other net cannot stack straight up to M9, so thin M5 straps pick up every rail,
# also the short ones in the slice channels, and stack up to the M8 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(GRID_PICKUP_WIDTH) -spacing $::env(GRID_PICKUP_SPACING) \
    -pitch $::env(GRID_PICKUP_PITCH) -offset [expr {$::env(GRID_PICKUP_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_WIDTH) \
    -pitch $::env(GRID_STRAP_PITCH) -offset [expr {$::env(GRID_STRAP_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_WIDTH) \
    -pitch $::env(GRID_STRAP_PITCH) -offset [expr {$::env(GRID_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Seven rows of cuts at 0.078 um: the M6 landing stays under its 0.64 um width limit and the V6 cuts 45 nm apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
# Space the M8 to M9 cuts at 0.114 um, since the default array breaks the GDS rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
# The core's M5 straps run over the macros and cross their east-west M4 supply pins.
define_pdn_grid -macro -name sram -cells {fakeram_256x.*} -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every rail, strap and macro pin reaches the M9 pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
