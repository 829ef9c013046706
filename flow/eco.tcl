# Timing ECO on the routed layout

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extract the routed wires as the sign-off does and time them at both corners
# One extraction serves both corners, since the rules describe a single wire corner. Between placement and routing
# in a round, moved cells overlap their neighbours' wires, which this extraction reads as drawn.
source [file join [file dirname [info script]] parasitics.tcl]
proc extract_routed {args} {
    read_extracted $::env(PLATFORM_DIR)/setRC.tcl $::env(PLATFORM_DIR)/rcx_patterns.rules [file rootname $::env(STAGE_DB)]_extract
}

proc report_timing_summary {when} {
    puts "ECO timing $when"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -scene fast -digits 1 -group_path_count 5 -format end
    report_checks -path_delay max -scene slow -digits 1 -group_path_count 5 -format end
}

extract_routed
report_timing_summary "before repair"

# Note each cell's place and size, to find what a round touches
proc note_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $cells
}

# Take the wires off every net of a new, moved or resized cell, so that the router lays them again
proc unwire_touched {before} {
    set touched {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
        incr cells
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    set unwired 0
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "ECO: $cells cells new, moved or resized, wires taken off $unwired of their [dict size $touched] nets"
}

set block [ord::get_db_block]
set clock_name [get_name [lindex [all_clocks] 0]]
set ::macro_lead_predictions {}
set lead_corner $::env(SKEW_LEAD_CORNER)
set trunk_names [lmap inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} { $inst getName } else continue
}]
set other_corner [expr {$lead_corner eq "fast" ? "slow" : "fast"}]
for {set round 1} {$round <= $::env(ECO_ROUNDS) + 1} {incr round} {
    # Stop once timing and the macro leads are met on the extracted wires
    set extracted [macro_leads $clock_name $lead_corner]
    set other_extracted [macro_leads $clock_name $other_corner]
    set leads_met 1
    dict for {name lead} $extracted {
        if {$lead < $::env(SKEW_LEAD_MIN) || $lead > $::env(SKEW_LEAD_MAX)
                || [dict get $other_extracted $name] > $::env(CTS_MACRO_LEAD_OTHER_MAX)} {
            set leads_met 0
        }
    }
    # Judge hold by the sign-off's timer too, and aim the round's hold repair higher by what that timer reads less
    set judged [judge_hold [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] [file rootname $::env(STAGE_DB)]_extract]
    set hold_gap [expr {max(0.0, [worst_slack -min] - $judged)}]
    if {$leads_met && [worst_slack -max] >= 0 && [worst_slack -min] >= $::env(ECO_HOLD_LEAST)
            && $judged >= $::env(ECO_HOLD_LEAST)} {
        puts "ECO: timing and macro leads met after [expr {$round - 1}] rounds"
        break
    }

    # Stop after the last round, and fail where a limit of the specification is missed, not only the aim
    if {$round > $::env(ECO_ROUNDS)} {
        puts [format "ECO: not met after %d rounds, setup %.1f ps, hold %.1f ps (%.1f ps by the sign-off's timer)" \
            $::env(ECO_ROUNDS) [worst_slack -max] [worst_slack -min] $judged]
        if {!$leads_met || [worst_slack -max] < 0 || $judged < $::env(ECO_HOLD_FLOOR)} {
            error "ECO: the macro leads, setup or hold at the fast corner miss the specification's limits"
        }
        break
    }

    set before [note_cells]
    global_route -start_incremental
    remove_fillers

    # Set the macro leads again, each aimed off by the error of its placement estimate against the extracted tree
    # Leads set on estimates alone came out 9 to 26 ps at FF on the routed tree, against 15 to 25. From the second
    # round on, the error is taken against the lead that the last setting foretold for its chain, because the
    # legalizer moves the chain's buffers after that estimate: in a full channel the lead then came out 4 to 6 ps
    # above the aim in every round.
    if {!$leads_met} {
        set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
        estimate_parasitics -placement
        set estimated [macro_leads $clock_name $lead_corner]
        set other_estimated [macro_leads $clock_name $other_corner]
        set offsets {}
        dict for {name lead} $extracted {
            set other [dict get $other_extracted $name]
            if {[dict exists $::macro_lead_predictions $name]} {
                lassign [dict get $::macro_lead_predictions $name] foretold other_foretold
                dict set estimated $name $foretold
                dict set other_estimated $name $other_foretold
            }
            dict set offsets $name [list [expr {$lead - [dict get $estimated $name]}] \
                [expr {$other - [dict get $other_estimated $name]}]]
            puts [format "ECO lead: %s leads by %.1f ps extracted, %.1f ps estimated (%.1f and %.1f ps at %s)" $name \
                $lead [dict get $estimated $name] $other [dict get $other_estimated $name] $other_corner]
        }
        tune_macro_leads $clock_name $lead_corner $trunk_names -placement $offsets

        # Moved cells lie over the old wires of their nets, and the extraction stops on such a short. Legalize them
        # and take the wires off their nets first, which leaves those nets without wires until the round routes them.
        legalize_on_even_sites
        unwire_touched $before
        extract_routed
    }

    # Repair hold, then setup, on the extracted wires
    repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN) + $hold_gap}] -setup_margin $::env(ECO_SETUP_MARGIN) \
        -hold_missed_only
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    legalize_on_even_sites
    unwire_touched $before
    global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_DB)]_congestion.rpt

    # Fill again, then route the open nets in detail
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route -output_drc [file rootname $::env(STAGE_DB)]_drc.rpt -verbose 1
    check_antennas

    extract_routed
    report_timing_summary "after round $round"
}

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
