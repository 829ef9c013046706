# Late kit release ECO on the frozen routed layout

define_corners slow fast
foreach lib [concat $::env(LATE_SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LATE_FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(PREVIOUS_DB)
source $::env(LATE_RC)
set ::sta_gated_clock_checks_enabled 0
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints
source [file join [file dirname [info script]] even_sites.tcl]

# Bar the withdrawn cells and the cells that no step may pick
set withdrawn [split [string trim [read [open $::env(LATE_WITHDRAWN)]]] "\n"]
foreach pattern [concat $withdrawn $::env(BARRED_CELLS) SDFH*] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]

# Replace each withdrawn cell by the weakest cell of its family and threshold that stays, at 1x drive or more
# A withdrawn cell whose family has no such member stops the stage, since it needs a new function, not a swap.
set replaced 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $withdrawn} continue
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+[a-z]*(_.*)$} $name -> family flavour]} {
        error "withdrawn cell [$inst getName] ($name) has no drive in its name"
    }
    set choice ""
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {$other in $withdrawn || ![regexp "^${family}x\[0-9p\]+\[a-z\]*${flavour}\$" $other]} continue
            if {$choice eq "" || [$master getWidth] < [$choice getWidth]} {
                set choice $master
            }
        }
    }
    if {$choice eq ""} {
        error "withdrawn cell [$inst getName] ($name) has no replacement in its family"
    }
    $inst swapMaster $choice
    incr replaced
}
puts "ECO late: $replaced withdrawn cells replaced"

# Extract the routed wires with the late rules as the sign-off does, and time them at both corners
source [file join [file dirname [info script]] parasitics.tcl]
proc extract_routed {args} {
    read_extracted $::env(LATE_RC) $::env(LATE_RULES) [file rootname $::env(STAGE_DB)]_extract
}

proc report_timing_summary {when} {
    puts "ECO late timing $when"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -scene fast -digits 1 -group_path_count 5 -format end
    report_checks -path_delay max -scene slow -digits 1 -group_path_count 5 -format end
    report_checks -path_delay min -scene fast -digits 1 -fields {slew cap fanout}
    report_checks -path_delay max -scene slow -digits 1 -fields {slew cap fanout}
}

# Count slew and capacitance violations at both corners
proc electrical_violations {} {
    set count 0
    foreach kind {max_slew max_capacitance} {
        tee -quiet -variable report [list report_check_types -$kind -violators]
        incr count [regexp -all -line {VIOLATED} $report]
    }
    return $count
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
        if {[[$inst getMaster] getType] ne "CORE"} continue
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
    puts "ECO late: $cells logic cells new, moved or resized, wires taken off $unwired of their [dict size $touched] nets"
}

# Keep a hold margin at the fast corner for the wires and the flat timing of the chip's top level
set frozen_cells [note_cells]
for {set round 1} {$round <= $::env(LATE_ECO_ROUNDS) + 1} {incr round} {
    set violations [electrical_violations]

    # Judge hold by the sign-off's timer too, and aim the round's hold repair higher by what that timer reads less
    set judged [judge_hold [concat $::env(LATE_FAST_LIBS) $::env(MACRO_LIBS)] [file rootname $::env(STAGE_DB)]_extract]
    set hold_gap [expr {max(0.0, [worst_slack -min] - $judged)}]
    set met [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= $::env(LATE_ECO_HOLD_LEAST)
        && $judged >= $::env(LATE_ECO_HOLD_LEAST) && $violations == 0}]
    puts [format "ECO late: setup %.1f ps, hold %.1f ps (%.1f ps by the sign-off's timer), %d slew and capacitance violations" \
        [worst_slack -max] [worst_slack -min] $judged $violations]
    if {$met} {
        puts "ECO late: timing met after [expr {$round - 1}] rounds"
        break
    }
    if {$round > $::env(LATE_ECO_ROUNDS)} {
        puts "ECO late: timing not met after $::env(LATE_ECO_ROUNDS) rounds"
        break
    }
    puts "ECO late: round $round"

    set before [note_cells]
    global_route -start_incremental
    remove_fillers

    # Repair slew and capacitance, then hold, then setup, on the extracted wires, moving no cell that stays
    if {$violations} {
        repair_design
    }
    repair_timing -hold -hold_margin [expr {$::env(LATE_ECO_HOLD_MARGIN) + $hold_gap}] \
        -setup_margin $::env(LATE_ECO_SETUP_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again
    if {[worst_slack -max] < $::env(LATE_ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(LATE_ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again
    }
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

# Count the cells that differ from the frozen layout, fill included
set changed 0
set logic_changed 0
set now [note_cells]
foreach name [lsort -unique [concat [dict keys $frozen_cells] [dict keys $now]]] {
    if {[dict exists $frozen_cells $name] && [dict exists $now $name]
            && [dict get $frozen_cells $name] eq [dict get $now $name]} continue
    incr changed
    set inst [$block findInst $name]
    set master [expr {$inst ne "NULL" ? [[$inst getMaster] getName] : [lindex [dict get $frozen_cells $name] 1]}]
    if {![string match FILLER* $master] && ![string match DECAP* $master] && ![string match TAPCELL* $master]} {
        incr logic_changed
    }
}
puts [format "ECO late: %d of %d frozen instances changed (%.2f%%), %d without fill, decap and tap cells" \
    $changed [dict size $frozen_cells] [expr {100.0 * $changed / [dict size $frozen_cells]}] $logic_changed]
set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $withdrawn} {
        incr left
    }
}
puts "ECO late: $left withdrawn cells left"
if {$left} {
    error "withdrawn cells are left in the layout"
}

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
