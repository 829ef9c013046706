# Clock tree

define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(PREVIOUS_DB)
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] even_sites.tcl]
source [file join [file dirname [info script]] macro_registers.tcl]

# Infer no clock-gating checks on plain gates, as sign-off does not.
# The gate-level clock mux would otherwise get a hold check against the idle clock and draw hold buffers into the clock path.
set ::sta_gated_clock_checks_enabled 0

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

# Price clock wires as M5, where the tree is routed
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the clock mux, the first cell past any port buffer that both clock ports reach
proc port_loads {block port} {
    set loads {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads [$inst getName]
            }
        }
    }
    return $loads
}
set clock_loads [lsort -unique [port_loads $block clk]]
set mux_names [lmap name [lsort -unique [port_loads $block scan_clk]] {
    if {$name in $clock_loads} { set name } else continue
}]
if {[llength $mux_names] != 1} {
    error "expected one clock mux on clk and scan_clk, found [llength $mux_names]: $mux_names"
}
set mux [$block findInst [lindex $mux_names 0]]
set mux_output [lindex [lmap term [$mux getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
set clock_root [$mux_output getNet]
puts "Clock tree: mux [$mux getName] ([[$mux getMaster] getName]) drives [llength [$clock_root getITerms]] pins"

# Put the mux beside the clock pins
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mux_x [expr {[$core xMin] + round($::env(CTS_MUX_OFFSET) * $dbu)}]
set mux_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
$mux setLocation $mux_x $mux_y
$mux setPlacementStatus PLACED

# Buffer the clock ports beside their pins, ahead of the mux
# buffer_ports passes by the clock of the mode that the flow times, and has buffered the other one already.
set port_buffers {}
foreach port {clk scan_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set first [[[lindex [$port_net getITerms] 0] getInst] getMaster]
    if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [$first getName]]} {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {([$core xMin] + $dbu) / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_port_buffer \
            -net_name ${port}_port -location [list $x $y]
    }
    lappend port_buffers [[lindex [$port_net getITerms] 0] getInst]
}

# Aim the trunk at the middle of the registers, across the block
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set sum_y [expr {$sum_y + [lindex [$inst getLocation] 1]}]
        incr registers
    }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {round($sum_y / $registers)}]

# Build the trunk from the mux to the centre, one buffer per stretch
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set length [expr {hypot($centre_x - $mux_x, $centre_y - $mux_y) / $dbu}]
set stages [expr {max(1, int(ceil($length / $::env(CTS_TRUNK_SPACING))))}]
set loads [lmap term [$clock_root getITerms] { if {[$term isInputSignal]} { set term } else continue }]
set net $clock_root
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_buffer_$stage"]
    set x [expr {round($mux_x + ($centre_x - $mux_x) * $stage / double($stages))}]
    set y [expr {round($mux_y + ($centre_y - $mux_y) * $stage / double($stages))}]
    $buffer setLocation $x [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_trunk_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk $buffer
}
foreach term $loads {
    $term disconnect
    $term connect $net
}
set tree_root $net
puts [format "Clock tree: trunk of %d %s over %.0f um to (%.1f, %.1f)" $stages $::env(CTS_TRUNK_BUFFER) $length \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Put each macro's clock gate at the macro's clock pin
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [macro_clock_gate $inst]
    if {$gate eq ""} continue
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set gate_y [expr {min($pin_y, [$core yMax] - $row_height)}]
    $gate setLocation [expr {round($pin_x)}] [expr {[$core yMin] + (($gate_y - [$core yMin]) / $row_height) * $row_height}]
    $gate setPlacementStatus PLACED
}

# Legalize the mux, the port buffers, the trunk and the macros' clock gates, then keep them out of repair's hands
detailed_placement
set macro_gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [macro_clock_gate $inst] ne ""} { macro_clock_gate $inst } else continue
}]
set_dont_touch [lmap inst [concat [list $mux] $port_buffers $trunk $macro_gates] { $inst getName }]

# Build the gated branches, then the tree from the trunk's end
# The builder balances a gated branch only against the time already standing behind its gate, so the branches go first.
# Gates stand behind other gates: count the gates above each one, and build the innermost branches first, so that
# an outer branch is balanced against the time behind the gates inside it.
proc gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            incr depth
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $depth
}
# A gate in front of a macro drives the macro's clock pin alone, with no tree behind it: it stays at the pin, and the
# macro lead below sets the chain that feeds it.
set gated_by_depth {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        set sinks [lmap term [$gated getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
            $gated setSigType CLOCK
            continue
        }
        dict lappend gated_by_depth [gate_depth $inst] [$gated getName]
    }
}
set cts_options [list -buf_list $::env(CTS_TREE_BUFFERS) -root_buf [lindex $::env(CTS_TREE_BUFFERS) 0] -max_skew $::env(CTS_MAX_SKEW)]
foreach depth [lsort -integer -decreasing [dict keys $gated_by_depth]] {
    set gated_nets [dict get $gated_by_depth $depth]
    puts "Clock tree: [llength $gated_nets] gated branches behind $depth other gates"
    clock_tree_synthesis -clk_nets $gated_nets -no_tree_balance {*}$cts_options
}
clock_tree_synthesis -clk_nets [list [$tree_root getName]] {*}$cts_options
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock each macro ahead of its interface registers
set clock_name [get_name [lindex [all_clocks] 0]]
set lead_corner $::env(SKEW_LEAD_CORNER)
set trunk_names [lmap buffer $trunk { $buffer getName }]
tune_macro_leads $clock_name $lead_corner $trunk_names

# Keep the tree as it stands through repair
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { $net getName } else continue }]
puts "Clock tree: [llength $clock_nets] clock nets kept"
set_dont_touch $clock_nets

# Legalize the tree
legalize_on_even_sites

# Count port budgets from the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 -corner slow
report_clock_skew -digits 1 -corner fast

# Give scan_en and test_mode buffer trees, then repair setup at both corners
repair_design -case_ports
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
legalize_on_even_sites

# Set the macro leads again before hold is repaired, since repair and legalization moved the leaf buffers
tune_macro_leads $clock_name $lead_corner $trunk_names
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -hold_missed_only
legalize_on_even_sites
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
