# Timing and area report

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Infer no clock-gating checks on plain gates, as sign-off does not.
# The gate-level clock mux would otherwise get a hold check against the idle clock and draw hold buffers into the clock path.
set ::sta_gated_clock_checks_enabled 0
estimate_parasitics -placement

# Count cells, threshold flavours and area
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

puts "mode: [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]"
puts "stage: [file rootname [file tail $::env(REPORT_DB)]]"
puts [format "cells: %d" $cells]
puts [format "cell area: %.1f um2" $area]
puts [format "slvt share: %.1f%%" [expr {100.0 * $slvt / $cells}]]
report_design_area

# Report setup and hold at the slow corner
puts "clocks: ideal, before the clock tree"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1

# List the worst paths for the RTL, the five worst and the worst of each pair of register groups
if {[info exists ::env(REPORT_PATHS)]} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set lines [list [format "%s, mode %s, ideal clocks at SS: worst slack %.1f ps, tns %.1f ps, %d failing ends" \
        [file rootname [file tail $::env(REPORT_DB)]] $::env(SIGNOFF_MODE) $worst $total [sta::endpoint_violation_count max]]]
    lappend lines "" "Worst paths:" [format "%9s %6s  %s" slack cells "start -> end"]
    set groups {}
    set index 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 0} break
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set depth [expr {[llength [get_property $end points]] / 2}]
        if {$index < 5} {
            lappend lines [format "%9.1f %6d  %s -> %s" $slack $depth $start $finish]
        }
        incr index

        # Name a register group by its instance without bit indices and cell suffix
        set pair [lmap name [list $start $finish] { regsub -all {\[[0-9]+\]|\$_[A-Z0-9_]+_|/[A-Z]+$} $name {} }]
        if {![dict exists $groups $pair]} {
            dict set groups $pair [list $slack $start $finish 1]
        } else {
            dict set groups $pair [lreplace [dict get $groups $pair] 3 3 [expr {[lindex [dict get $groups $pair] 3] + 1}]]
        }
    }
    lappend lines "" "Worst path of each pair of register groups, the first 15, among the $index worst ends:" [format "%9s %5s  %s" slack ends "start group -> end group"]
    foreach pair [lrange [dict keys $groups] 0 14] {
        set entry [dict get $groups $pair]
        lappend lines [format "%9.1f %5d  %s -> %s" [lindex $entry 0] [lindex $entry 3] {*}$pair]
    }
    set file [open $::env(REPORT_PATHS) w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}
