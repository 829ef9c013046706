# Scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops and the scan ports
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set inputs {}
set outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend inputs [$block findBTerm "scan_in\[$chain\]"]
    lappend outputs [$block findBTerm "scan_out\[$chain\]"]
}
if {"NULL" in [concat $inputs $outputs]} {
    error "the netlist lacks scan_in or scan_out bits for $chains chains"
}
puts "Scan stitch: [llength $flops] flops in $chains chains"

# Cut the flops into bands of equal count from south to north, and run each band west to east
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lsort -integer -index 1 [lrange $flops $first $last]]

    set input [lindex $inputs $chain]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$input getName]]
        $input connect $previous
    }
    foreach entry $band {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # Hand the chain's end to the scan output, through the port buffer if the netlist has one
    set output [lindex $outputs $chain]
    set driver [[$output getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $previous
    } else {
        $output disconnect
        $output connect $previous
    }
    lappend report [format "chain %d: %s to %s, %d flops" $chain [$input getName] [$output getName] [llength $band]]
}

# Remove the tie cells that fed the scan outputs in the netlist
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

set file [open $::env(SCAN_REPORT) w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
