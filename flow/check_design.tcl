# Constraint, macro and supply checks

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] read_constraints.tcl]
set ::sta_gated_clock_checks_enabled 0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc verdict {passed name text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} {
        incr failures
    }
}

# Read the constraints of the mode
set mode $::env(SIGNOFF_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC)}]
if {[catch {read_constraints $sdc} message]} {
    verdict 0 "sdc $mode" $message
} else {
    verdict 1 "sdc $mode" "every name in [file tail $sdc] matches an object"
}

# List endpoints and clock pins that no constraint reaches
tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
set lines [lmap line [split [string trim $report] "\n"] { string trim $line }]
set lines [lsearch -all -inline -not -exact $lines ""]
verdict [expr {![llength $lines]}] "unconstrained $mode" \
    [expr {[llength $lines] ? "[llength $lines] lines, such as [join [lrange $lines 0 5] {; }]" : "every endpoint and clock pin is timed"}]

# Hold each macro inside the core, apart from the others and on the grid
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid < 1} {
    set grid 1
}
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set outside {}
set off_grid {}
set overlaps {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid "[$inst getName] off the manufacturing grid"
    }

    # Check that each pin shape is centred on a track of its layer
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set pins [[$term getMTerm] getMPins]
        if {![llength $pins]} continue
        set pin [$term getBBox]
        set shape [lindex [[lindex $pins 0] getGeometry] 0]
        set routing [$shape getTechLayer]
        set tracks [$block findTrackGrid $routing]
        if {$tracks eq "NULL"} continue
        set horizontal [expr {[$routing getDirection] eq "HORIZONTAL"}]
        set centre [expr {$horizontal ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
        set coordinates [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]
        if {[lsearch -sorted -integer $coordinates $centre] < 0} {
            lappend off_grid "[$inst getName]/[[$term getMTerm] getName] off the [$routing getName] tracks"
            break
        }
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
        }
    }
}
verdict [expr {[llength $macros] > 0}] "macro count" "[llength $macros] macros"
verdict [expr {![llength $outside]}] "macros inside the core" \
    [expr {[llength $outside] ? "[llength $outside] outside, such as [join [lrange $outside 0 2] {, }]" : "all inside"}]
verdict [expr {![llength $overlaps]}] "macro overlap" \
    [expr {[llength $overlaps] ? "[llength $overlaps] pairs, such as [join [lrange $overlaps 0 2] {; }]" : "no two overlap"}]
verdict [expr {![llength $off_grid]}] "macro grid" \
    [expr {[llength $off_grid] ? "[llength $off_grid] faults, such as [join [lrange $off_grid 0 2] {; }]" : "on the manufacturing grid, pins on tracks"}]

# Find supply pins that no net reaches
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $open]}] "supply pins" \
    [expr {[llength $open] ? "[llength $open] unconnected, such as [join [lrange $open 0 2] {, }]" : "every supply pin on a net"}]

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        verdict 0 "grid $net" "no net $net"
        continue
    }
    set passed [expr {![catch {check_power_grid -net $net} message]}]
    verdict $passed "grid $net" [expr {$passed ? "connected" : $message}]
}

puts [expr {$failures ? "$failures items failed" : "all items passed"}]
exit [expr {$failures ? 1 : 0}]
