# Timing and area report

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(SDC)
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
