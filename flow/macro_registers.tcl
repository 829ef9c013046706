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
