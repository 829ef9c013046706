# Placement

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Infer no clock-gating checks on plain gates, as sign-off does not.
# The gate-level clock mux would otherwise get a hold check against the idle clock and draw hold buffers into the clock path.
set ::sta_gated_clock_checks_enabled 0

# Bar withdrawn cells and cells that no step may pick
set barred [split [string trim [read [open $::env(WITHDRAWN_LIST)]]] "\n"]
foreach pattern [concat $barred $::env(BARRED_CELLS) SDFH*] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place by wire length, then stitch the chains by location
global_placement -density $::env(PLACE_DENSITY) -skip_io
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again by timing with the chains in
global_placement -density $::env(PLACE_DENSITY) -timing_driven -incremental

# Repair slew, load and fan-out, then setup
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
