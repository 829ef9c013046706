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

# Ungated tree net above a register: the input of its clock gate, or else the input of its leaf buffer
proc register_clock_source {register} {
    set net [[$register findITerm CLK] getNet]
    set source ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$inst findITerm CLK] getNet]
        }
        if {![regexp {^BUF} $master] || [string match clock_trunk_* [$inst getName]]} break
        set net [[$inst findITerm A] getNet]
        if {$source eq ""} {
            set source $net
        }
    }
    return $source
}

# Tree net one buffer above a net, or nothing at a trunk or a clock gate
proc tree_parent {net stops} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst getName] in $stops || [string match clock_trunk_* [$inst getName]]} {
        return ""
    }
    return [[$inst findITerm A] getNet]
}

# Drive a clock input from the source net through a chain of buffers named after prefix
# Earlier chain buffers are removed first. The buffers go in a line from the middle of the source net's loads towards
# the input's cell.
proc set_clock_chain {input source buffers prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_TREE_BUFFERS) 0]]

    # Remove the old chain, keeping dont_touch on the net it hung from
    set net [$input getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $input disconnect
    while {[$net getFirstOutput] ne "NULL" && [string match ${prefix}_* [[[$net getFirstOutput] getInst] getName]]} {
        set buffer [[$net getFirstOutput] getInst]
        set upper [[$buffer findITerm A] getNet]
        set kept [$upper isDoNotTouch]
        $upper setDoNotTouch 0
        $buffer setDoNotTouch 0
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
    $net setDoNotTouch $kept
    set source_kept [$source isDoNotTouch]
    $source setDoNotTouch 0

    # Find where the chain starts
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$source getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    lassign [[$input getInst] getLocation] end_x end_y
    set start_x [expr {$count ? $sum_x / $count : $end_x}]
    set start_y [expr {$count ? $sum_y / $count : $end_y}]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Build the chain
    set net $source
    for {set stage 1} {$stage <= $buffers} {incr stage} {
        set buffer [odb::dbInst_create $block $master "${prefix}_$stage"]
        set fraction [expr {($stage - 1) / double($buffers)}]
        set x [expr {round($start_x + ($end_x - $start_x) * $fraction)}]
        set y [expr {round($start_y + ($end_y - $start_y) * $fraction)}]
        $buffer setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${prefix}_net_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $input connect $net
    $source setDoNotTouch $source_kept
}

# Clock gate in front of a macro's clock pin, or nothing where the pin hangs on the tree directly
proc macro_clock_gate {macro} {
    set net [[$macro findITerm clk] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
        return $driver
    }
    return ""
}

# Give a macro's clock gate a leaf buffer of its own, driven from the tree net that its clock input shared with
# registers, and return the gate's new clock net
proc split_gate_leaf {gate name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::env(CTS_LEAF_BUFFERS) 0]]
    set input [$gate findITerm CLK]
    set shared [$input getNet]
    set kept [$shared isDoNotTouch]
    set gate_kept [$gate isDoNotTouch]
    $shared setDoNotTouch 0
    $gate setDoNotTouch 0
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    [$buffer findITerm A] connect $shared
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $input connect $net
    $shared setDoNotTouch $kept
    $gate setDoNotTouch $gate_kept
    return $net
}

# Clock each macro ahead of its interface registers by CTS_MACRO_LEAD at the lead corner
# The macros need 50 ps of hold on every input. Each macro's leaf buffer stands at the macro clock pin and is driven
# from the tree net that feeds its interface registers' clock gate, or from the net one buffer above it where that falls
# short of the lead, through a chain of 2 to CTS_MACRO_LEAD_STAGES buffers counting the leaf. The leaf takes one of
# CTS_LEAF_BUFFERS. The lead is then the difference of two paths made mostly of cells, so it follows the corner as the
# registers' latency does. A lead taken from tree levels skipped on a long wire was 20 ps at FF on estimates but up to
# 120 ps at SS after routing. The lead at the other corner is held to CTS_MACRO_LEAD_OTHER_MAX, because a lead of 25 ps
# at FF grew to 47 ps at SS and made that macro the earliest clock sink. A macro already driven so and within
# CTS_MACRO_LEAD_TOLERANCE is left as it is. Repair and legalization move the leaf buffers, so this runs again at the
# end of each stage. Offsets, given per macro for both corners, correct the estimates towards extracted wires.
proc tune_macro_leads {clock_name corner stops {parasitics -placement} {offsets {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sizes [lmap name $::env(CTS_LEAF_BUFFERS) { $db findMaster $name }]
    set other_corner [expr {$corner eq "fast" ? "slow" : "fast"}]

    # Time the tree without the idle clock port, whose budget would reach the clock pins through the mux
    set idle [get_ports [expr {$clock_name eq "clk" ? "scan_clk" : "clk"}]]
    set_disable_timing $idle

    # List the macros first, since the chains below add and remove cells
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]

    estimate_parasitics $parasitics
    set changed 0
    foreach inst $macros {
        set times {}
        set other_times {}
        set sources {}
        foreach register [macro_registers $inst] {
            set clock_pin [get_pins "[$register getName]/CLK"]
            set time [clock_latency $clock_name $clock_pin $corner]
            if {$time ne ""} {
                lappend times $time
                lappend other_times [clock_latency $clock_name $clock_pin $other_corner]
            }
            set source [register_clock_source $register]
            if {$source ne ""} {
                dict incr sources [$source getName]
            }
        }
        if {![llength $times] || ![dict size $sources]} {
            error "[$inst getName] has no clocked interface registers"
        }
        set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set other_registers [expr {[tcl::mathop::+ {*}$other_times] / [llength $other_times]}]
        set target $::env(CTS_MACRO_LEAD)
        set other_limit $::env(CTS_MACRO_LEAD_OTHER_MAX)
        if {[dict exists $offsets [$inst getName]]} {
            lassign [dict get $offsets [$inst getName]] offset other_offset
            set target [expr {$target - $offset}]
            set other_limit [expr {$other_limit - $other_offset}]
        }
        set source [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]]

        # Find the leaf buffer and the net that its chain starts from
        # Where a clock gate stands in front of the macro, the leaf drives the gate's clock input, and the tree
        # builder may have put that input on a leaf net of registers: it then gets a leaf of its own.
        set gate [macro_clock_gate $inst]
        if {$gate ne ""} {
            $gate setDoNotTouch 0
        }
        set clock_input [expr {$gate eq "" ? [$inst findITerm clk] : [$gate findITerm CLK]}]
        set leaf_net [$clock_input getNet]
        set prefix "clock_lead_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
        if {$gate ne "" && [llength [$leaf_net getITerms]] != 2} {
            set leaf_net [split_gate_leaf $gate "clock_leaf_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
            puts "Macro lead: [$inst getName] gets a leaf of its own for its clock gate [$gate getName]"
        }
        if {[llength [$leaf_net getITerms]] != 2} {
            error "[$inst getName] shares its leaf net [$leaf_net getName]"
        }
        set leaf [[$leaf_net getFirstOutput] getInst]
        set input [$leaf findITerm A]
        set net [$input getNet]
        set stages 1
        while {[$net getFirstOutput] ne "NULL" && [string match ${prefix}_* [[[$net getFirstOutput] getInst] getName]]} {
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
            incr stages
        }

        set pin [get_pins "[$inst getName]/clk"]
        set lead [expr {$registers - [clock_latency $clock_name $pin $corner]}]
        set other [expr {$other_registers - [clock_latency $clock_name $pin $other_corner]}]
        if {$net in [list $source [tree_parent $source $stops]] && abs($lead - $target) <= $::env(CTS_MACRO_LEAD_TOLERANCE)
                && $other <= $other_limit} {
            puts [format "Macro lead: %s leads %d registers by %.1f ps, kept" [$inst getName] [llength $times] $lead]
            if {$gate ne ""} {
                $gate setDoNotTouch 1
            }
            dict set ::macro_lead_predictions [$inst getName] [list $lead $other]
            continue
        }

        # Put the leaf at the macro clock pin
        lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
        set core [$block getCoreArea]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set leaf_y [expr {min($pin_y, [$core yMax] - $row_height)}]
        $leaf setLocation [expr {round($pin_x)}] [expr {[$core yMin] + (($leaf_y - [$core yMin]) / $row_height) * $row_height}]
        # Put the gate one row beside the leaf, on the side away from the core's edge
        if {$gate ne ""} {
            set gate_row [expr {[$core yMin] + (($leaf_y - [$core yMin]) / $row_height) * $row_height}]
            set gate_row [expr {$gate_row + $row_height < [$core yMax] - $row_height ? $gate_row + $row_height : $gate_row - $row_height}]
            $gate setLocation [expr {round($pin_x)}] $gate_row
        }

        # Try each chain length and size, and keep the one nearest the target
        # The chain has two stages at least, so that no unbuffered wire runs from the source to the macro. A longer
        # chain makes the macro later, so the search stops once every size leads by less than the target.
        foreach tree_net [list $source $leaf_net] {
            $tree_net setDoNotTouch 0
        }
        $leaf setDoNotTouch 0
        if {$gate ne ""} {
            $gate setDoNotTouch 0
        }
        set best {}
        # A gate in front of the macro adds its delay to the chain, which may call for a start two tree levels above
        # the registers' gate and for a faster gate cell.
        set first_stage 2
        set starts [list $source [tree_parent $source $stops]]
        set gate_sizes [list ""]
        if {$gate ne ""} {
            if {[lindex $starts end] ne ""} {
                lappend starts [tree_parent [lindex $starts end] $stops]
            }
            set gate_sizes [lmap name $::env(CTS_MACRO_GATES) { $db findMaster $name }]
        }
        foreach start $starts {
            if {$start eq ""} continue
            $start setDoNotTouch 0
            for {set stages $first_stage} {$stages <= $::env(CTS_MACRO_LEAD_STAGES)} {incr stages} {
                set_clock_chain $input $start [expr {$stages - 1}] $prefix
                estimate_parasitics $parasitics
                set most -1e9
                foreach gate_master $gate_sizes {
                    if {$gate_master ne ""} {
                        $gate swapMaster $gate_master
                    }
                    foreach master $sizes {
                        $leaf swapMaster $master
                        set trial [expr {$registers - [clock_latency $clock_name $pin $corner]}]
                        set other [expr {$other_registers - [clock_latency $clock_name $pin $other_corner]}]
                        set cost [expr {abs($trial - $target) + max(0.0, $other - $other_limit)}]
                        set most [expr {max($most, $trial)}]
                        if {![llength $best] || $cost < [lindex $best 4]} {
                            set best [list $start $stages $master $trial $cost $gate_master]
                        }
                    }
                }
                if {$most < $target - $::env(CTS_MACRO_LEAD_TOLERANCE)} break
            }
            if {[lindex $best 4] <= $::env(CTS_MACRO_LEAD_TOLERANCE)} break
        }
        lassign $best source stages master lead cost gate_master
        set_clock_chain $input $source [expr {$stages - 1}] $prefix
        $leaf swapMaster $master
        if {$gate_master ne ""} {
            $gate swapMaster $gate_master
            $gate setDoNotTouch 1
        }
        estimate_parasitics $parasitics
        set chain_nets [list $source [[$leaf findITerm A] getNet] $leaf_net]
        set net [[$leaf findITerm A] getNet]
        while {$net ne $source} {
            lappend chain_nets $net
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
        foreach tree_net $chain_nets {
            $tree_net setDoNotTouch 1
        }
        incr changed
        set other_registers [expr {[tcl::mathop::+ {*}$other_times] / [llength $other_times]}]
        set other [expr {$other_registers - [clock_latency $clock_name $pin $other_corner]}]
        puts [format "Macro lead: %s leads %d registers by %.1f ps, %d stages from %s, %s%s (%.1f ps at %s)" \
            [$inst getName] [llength $times] $lead $stages [$source getName] [$master getName] \
            [expr {$gate eq "" ? "" : " and [[$gate getMaster] getName]"}] $other $other_corner]
        dict set ::macro_lead_predictions [$inst getName] [list $lead $other]
    }
    unset_disable_timing $idle
    return $changed
}

# Lead of each macro's clock on the mean of its interface registers, on the parasitics that the timer holds
proc macro_leads {clock_name corner} {
    set idle [get_ports [expr {$clock_name eq "clk" ? "scan_clk" : "clk"}]]
    set_disable_timing $idle
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set times {}
        foreach register [macro_registers $inst] {
            set time [clock_latency $clock_name [get_pins "[$register getName]/CLK"] $corner]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set macro [clock_latency $clock_name [get_pins "[$inst getName]/clk"] $corner]
        if {![llength $times] || $macro eq ""} {
            error "[$inst getName] has no clocked interface registers"
        }
        dict set leads [$inst getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $macro}]
    }
    unset_disable_timing $idle
    return $leads
}
