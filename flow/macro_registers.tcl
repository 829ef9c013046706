# SRAM interface registers

# Registers that drive a macro's inputs or take its outputs, through buffers and inverters
proc macro_registers {macro} {
    set found {}
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK} || [[$term getMTerm] getName] eq "clk"} continue
        set queue [list [list $net [$term isInputSignal]]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net backward
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $macro} continue
                if {$backward != [$other isOutputSignal]} continue
                set master [[$inst getMaster] getName]
                if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
                    dict set found [$inst getName] $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set pin [$inst findITerm [expr {$backward ? "A" : "Y"}]]
                    if {[$pin getNet] ne "NULL"} {
                        lappend queue [list [$pin getNet] $backward]
                    }
                }
            }
        }
    }
    return [dict values $found]
}

# Latency of the clock's rising edge at a pin, midway between its early and late arrival
proc clock_latency {clock pin {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$options -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock each macro ahead of its interface registers by CTS_MACRO_LEAD at the lead corner
# The macros need 50 ps of hold on every input. Each macro has a leaf buffer of its own, whose input may move to any tree
# net above it and which may take any size of CTS_LEAF_BUFFERS, so the lead can be set finer than a tree level. Only the
# macro's own branch changes, so the registers keep their times. A macro already within CTS_MACRO_LEAD_TOLERANCE is left
# as it is. Repair and legalization move the leaf buffers, so this runs again at the end of each stage.
proc tune_macro_leads {clock_name corner stops {parasitics -placement}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set target $::env(CTS_MACRO_LEAD)
    set sizes [lmap name $::env(CTS_LEAF_BUFFERS) { $db findMaster $name }]

    # Time the tree without the idle clock port, whose budget would reach the clock pins through the mux
    set idle [get_ports [expr {$clock_name eq "clk" ? "scan_clk" : "clk"}]]
    set_disable_timing $idle

    estimate_parasitics $parasitics
    set changed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set times {}
        foreach register [macro_registers $inst] {
            set time [clock_latency $clock_name [get_pins "[$register getName]/CLK"] $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            error "[$inst getName] has no clocked interface registers"
        }
        set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set pin [get_pins "[$inst getName]/clk"]
        set lead [expr {$registers - [clock_latency $clock_name $pin $corner]}]
        if {abs($lead - $target) <= $::env(CTS_MACRO_LEAD_TOLERANCE)} {
            puts [format "Macro lead: %s leads %d registers by %.1f ps, kept" [$inst getName] [llength $times] $lead]
            continue
        }

        # Collect the leaf buffer and the tree nets above it, up to the trunk
        set leaf_net [[$inst findITerm clk] getNet]
        if {[llength [$leaf_net getITerms]] != 2} {
            error "[$inst getName] shares its leaf net [$leaf_net getName]"
        }
        set leaf [[$leaf_net getFirstOutput] getInst]
        set input [$leaf findITerm A]
        set nets [list [$input getNet]]
        set driver [[[$input getNet] getFirstOutput] getInst]
        while {[regexp {^BUF} [[$driver getMaster] getName]] && [$driver getName] ni $stops} {
            lappend nets [[$driver findITerm A] getNet]
            set driver [[[lindex $nets end] getFirstOutput] getInst]
        }

        # Try each net and size, and keep the one nearest the target
        set touched [concat $nets [list $leaf_net]]
        foreach tree_net $touched {
            $tree_net setDoNotTouch 0
        }
        $leaf setDoNotTouch 0
        set best [list [lindex $nets 0] [$leaf getMaster] $lead]
        foreach net $nets {
            $input disconnect
            $input connect $net
            foreach master $sizes {
                $leaf swapMaster $master
                set trial [expr {$registers - [clock_latency $clock_name $pin $corner]}]
                if {abs($trial - $target) < abs([lindex $best 2] - $target)} {
                    set best [list $net $master $trial]
                }
            }
        }
        lassign $best net master lead
        $input disconnect
        $input connect $net
        $leaf swapMaster $master
        foreach tree_net $touched {
            $tree_net setDoNotTouch 1
        }
        incr changed
        puts [format "Macro lead: %s leads %d registers by %.1f ps, %d levels up, %s" [$inst getName] [llength $times] \
            $lead [lsearch -exact $nets $net] [$master getName]]
    }
    unset_disable_timing $idle
    return $changed
}
