# Wire capacitance of the kit and of the late release

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find for each layer asked the longest signal net with at least 90% of its wire on that layer
# Every net has short pieces on lower layers at its pins, so the ratio is held within 0.01 of the layer's factor.
proc layer_lengths {wire} {
    set lengths {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer $length
    }
    return $lengths
}

set wanted $::env(CHECK_LAYERS)
set found {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set lengths [layer_lengths [$net getWire]]
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    foreach layer $wanted {
        if {![dict exists $lengths $layer]} continue
        set length [dict get $lengths $layer]
        if {$length < 0.9 * $total} continue
        if {![dict exists $found $layer] || $length > [lindex [dict get $found $layer] 1]} {
            dict set found $layer [list [$net getName] $length [expr {double($length) / $total}]]
        }
    }
}
foreach layer $wanted {
    if {![dict exists $found $layer]} {
        error "no signal net has 90% of its wire on $layer"
    }
}

# Extract with each rule set and compare the nets' wire capacitance
proc wire_capacitance {name} {
    return [[get_nets $name] wire_capacitance [sta::cmd_scene] max]
}

set figures {}
foreach {kind rules} [list kit $::env(KIT_RULES) late $::env(LATE_RULES)] {
    extract_parasitics -ext_model_file $rules
    set spef $::env(CHECK_DIR)/$kind.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    foreach layer $wanted {
        set name [lindex [dict get $found $layer] 0]
        dict set figures $layer $kind [wire_capacitance $name]
    }
}

set failed 0
foreach layer $wanted {
    lassign [dict get $found $layer] name length share
    set kit [dict get $figures $layer kit]
    set late [dict get $figures $layer late]
    set ratio [expr {$late / $kit}]
    puts [format "late kit: net %s, %.2f um on %s (%.1f%% of its wire): wire capacitance %.4f fF with the kit's rules, %.4f fF late, ratio %.4f" \
        $name [expr {double($length) / $dbu}] $layer [expr {100 * $share}] [expr {$kit * 1e15}] [expr {$late * 1e15}] $ratio]
    set expected [dict get $::env(CHECK_FACTORS) $layer]
    if {abs($ratio - $expected) > 0.01} {
        puts "FAIL late kit: $layer ratio $ratio, expected $expected"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "PASS late kit: wire capacitance raised as the release states"
