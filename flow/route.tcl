# Routing

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(PREVIOUS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::sta_gated_clock_checks_enabled 0

# Count port budgets from the tree on estimated wires
# The reference register is picked once, as the SDC is read. Picked with no wires it stood 15 ps behind the mean arrival
# of the routed tree, and input hold paths then missed at sign-off by about that much.
estimate_parasitics -placement
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints
source [file join [file dirname [info script]] even_sites.tcl]
source [file join [file dirname [info script]] macro_registers.tcl]

# Bar withdrawn cells and cells that no step may pick
set barred [split [string trim [read [open $::env(WITHDRAWN_LIST)]]] "\n"]
foreach pattern [concat $barred $::env(BARRED_CELLS) SDFH*] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}

# Keep signals and clocks below the M8 and M9 grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair slew, load and fan-out, with the scan_en and test_mode trees in view
# Case analysis holds both ports in every mode, so the timer gives their trees no slew and the repair passes them by.
# The case is lifted for the repair alone.
proc repair_electrical {} {
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    repair_design -case_ports -slew_margin $::env(GRT_SLEW_MARGIN)
    set_case_analysis [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}] $held
}

proc report_timing_summary {} {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -scene slow -digits 1 -fields {slew cap fanout}
    report_checks -path_delay min -scene fast -digits 1
}

if {$::env(ROUTE_STEP) eq "global"} {
    # Route on the gcell grid
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
    global_route -congestion_report_file [file rootname $::env(STAGE_DB)]_congestion.rpt -verbose

    # Repair slew, load and fan-out on the global routes, then setup
    estimate_parasitics -global_routing
    repair_electrical
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
    legalize_on_even_sites

    # Set the macro leads again before hold is repaired, since repair and legalization moved the leaf buffers
    # The leads are judged on placement estimates with clock wires priced as in the tree step, because the global
    # routes of a moved leaf are stale and gave leads far from those of the routed layout.
    set trunk_names [lmap inst [[ord::get_db_block] getInsts] {
        if {[string match clock_trunk_* [$inst getName]]} { $inst getName } else continue
    }]
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    tune_macro_leads [get_name [lindex [all_clocks] 0]] $::env(SKEW_LEAD_CORNER) $trunk_names

    # Repair hold, then route again around the moved cells
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -hold_missed_only
    legalize_on_even_sites
    global_route -congestion_report_file [file rootname $::env(STAGE_DB)]_congestion.rpt -verbose

    # Repair slew, setup and hold again on the fresh routes
    # The first hold repair timed the routes of cells that setup repair had moved, and left misses once they were routed.
    estimate_parasitics -global_routing
    repair_electrical
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -hold_missed_only
    legalize_on_even_sites
    global_route -congestion_report_file [file rootname $::env(STAGE_DB)]_congestion.rpt -verbose

    # Repair the slews that the last routes show, rerouting only the nets that change
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_electrical
    legalize_on_even_sites
    global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_DB)]_congestion.rpt

    # Repair antennas on the global routes
    if {[check_antennas]} {
        repair_antennas -jumper_only
    }

    estimate_parasitics -global_routing
    report_timing_summary
} else {
    # Fill every gap with two-site fillers and decaps before the wires go in
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Route in detail
    detailed_route -output_drc [file rootname $::env(STAGE_DB)]_drc.rpt -verbose 1
    check_antennas
}

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
