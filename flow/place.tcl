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

# Buffer the ports
# buffer_ports passes by the inputs under case analysis, so test_mode and scan_en get a buffer beside their pins by hand.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {test_mode scan_en} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$core xMin] + $dbu) / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_port_buffer \
        -net_name ${port}_port -location [list $x $y]
}

# Keep the port buffers out of repair's hands
# Setup repair after the tree otherwise takes some of them out again, or turns them into inverters.
set port_buffers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            lappend port_buffers [[$load getInst] getName]
        }
    }
}
set_dont_touch $port_buffers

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
