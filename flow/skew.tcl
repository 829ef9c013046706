# Clock skew report

set corner $::env(SKEW_CORNER)
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {![file readable $::env(SKEW_DB)]} {
    puts "FAIL skew $corner: cannot read $::env(SKEW_DB)"
    exit 2
}
read_db $::env(SKEW_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints
# The late kit release brings its own layer RC and extraction rules
set rc [expr {[info exists ::env(SKEW_RC)] ? $::env(SKEW_RC) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set rules [expr {[info exists ::env(SKEW_RULES)] ? $::env(SKEW_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules"}]
source $rc
source [file join [file dirname [info script]] macro_registers.tcl]
set ::sta_gated_clock_checks_enabled 0

set block [ord::get_db_block]
set failures 0
proc verdict {passed text} {
    global failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} {
        incr failures
    }
}

# Extract a routed design, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Extract as the sign-off does
    source [file join [file dirname [info script]] parasitics.tcl]
    read_extracted $rc $rules [file rootname $::env(SKEW_DB)]_skew_$corner
} else {
    estimate_parasitics -placement
}
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set period [get_property $clock period]
puts "skew $corner: clock $clock_name, period $period ps, [expr {$routed ? "extracted" : "estimated"}] wires"

# Stop the idle clock port's budget at the clock mux, so that arrivals at clock pins are the clock's alone
set idle [expr {$clock_name eq "clk" ? "scan_clk" : "clk"}]
set_disable_timing [get_ports $idle]

# Read every register and macro clock pin
set latencies {}
set macro_latencies {}
set untimed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name "[$inst getName]/clk"
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        set pin_name "[$inst getName]/CLK"
    } else {
        continue
    }
    set pin [get_pins $pin_name]
    if {![get_property $pin is_clock]} {
        lappend untimed $pin_name
        continue
    }
    set time [clock_latency $clock_name $pin]
    if {$time eq ""} {
        lappend untimed $pin_name
        continue
    }
    if {[$master isBlock]} {
        dict set macro_latencies [$inst getName] $time
    } else {
        dict set latencies [$inst getName] $time
    }
}
verdict [expr {![llength $untimed] && [dict size $latencies]}] \
    "skew $corner: [dict size $latencies] registers and [dict size $macro_latencies] macro clock pins clocked, [llength $untimed] not ([join [lrange $untimed 0 4] {, }])"
if {![dict size $latencies]} {
    exit 2
}

# Hold all sinks to the skew target
set all [concat [dict values $latencies] [dict values $macro_latencies]]
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set spread [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set register_times [lsort -real [dict values $latencies]]
set first [lindex [dict keys $latencies] [lsearch -real [dict values $latencies] [lindex $register_times 0]]]
set last [lindex [dict keys $latencies] [lsearch -real [dict values $latencies] [lindex $register_times end]]]
puts [format "skew %s: registers from %.1f ps (%s) to %.1f ps (%s), macros from %.1f to %.1f ps" $corner \
    [lindex $register_times 0] $first [lindex $register_times end] $last \
    [tcl::mathfunc::min {*}[dict values $macro_latencies]] [tcl::mathfunc::max {*}[dict values $macro_latencies]]]
verdict [expr {$spread <= $::env(SKEW_LIMIT)}] \
    [format "skew %s: latency %.1f to %.1f ps, mean %.1f ps at the registers, spread %.1f ps over all sinks, limit %s ps" \
         $corner $earliest $latest $mean $spread $::env(SKEW_LIMIT)]

# Report each macro's lead on its interface registers
set leads {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set times {}
    foreach register [macro_registers $inst] {
        if {[dict exists $latencies [$register getName]]} {
            lappend times [dict get $latencies [$register getName]]
        }
    }
    if {![llength $times] || ![dict exists $macro_latencies [$inst getName]]} {
        verdict 0 "skew $corner: [$inst getName] has no timed interface registers"
        continue
    }
    set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $macro_latencies [$inst getName]]}]
    lappend leads $lead
    puts [format "skew %s: %s leads its %d registers by %.1f ps" $corner [$inst getName] [llength $times] $lead]
}
if {[llength $leads]} {
    set least [tcl::mathfunc::min {*}$leads]
    set most [tcl::mathfunc::max {*}$leads]
    if {$corner eq $::env(SKEW_LEAD_CORNER)} {
        verdict [expr {$least >= $::env(SKEW_LEAD_MIN) && $most <= $::env(SKEW_LEAD_MAX)}] \
            [format "skew %s: macro clocks lead their registers by %.1f to %.1f ps, target %s to %s ps" \
                 $corner $least $most $::env(SKEW_LEAD_MIN) $::env(SKEW_LEAD_MAX)]
    } else {
        puts [format "skew %s: macro clocks lead their registers by %.1f to %.1f ps" $corner $least $most]
    }
}

# Find the registers on port paths
proc port_registers {block port backward to_pins} {
    set found {}
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {$backward != [$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                if {$backward || [[$term getMTerm] getName] in $to_pins} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
                if {$backward ? [$other isInputSignal] : [$other isOutputSignal]} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set skipped {clk scan_clk scan_en test_mode}
set registers {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name in $skipped || [$term getSigType] in {POWER GROUND}} continue
    set scan [string match scan_* $name]
    if {$scan != ($mode eq "shift")} continue
    set backward [expr {[$term getIoType] eq "OUTPUT"}]
    foreach register [port_registers $block $name $backward [expr {$scan ? {SI} : {D}}]] {
        dict set registers $register 1
    }
}
set limit [expr {max(0.05 * $period, 30.0)}]
set worst 0.0
set worst_name ""
foreach register [dict keys $registers] {
    if {![dict exists $latencies $register]} continue
    set offset [expr {abs([dict get $latencies $register] - $mean)}]
    if {$offset > $worst} {
        set worst $offset
        set worst_name $register
    }
}
verdict [expr {[dict size $registers] && $worst <= $limit}] \
    [format "skew %s: %d port registers in mode %s within %.1f ps of the mean (%s), limit %.1f ps" \
         $corner [dict size $registers] $mode $worst $worst_name $limit]

puts "skew $corner: [expr {$failures ? "$failures items failed" : "all items passed"}]"
exit [expr {$failures ? 1 : 0}]
