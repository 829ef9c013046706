# Scan flop swap

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(PREVIOUS_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

# Replace each plain flop by the scan flop of the same drive and threshold
# The scan flop has extra pins, so a new instance takes the old one's name, place and nets.
set swapped 0
foreach inst [$block getInsts] {
    set old [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$old getName] -> drive vt]} {
        continue
    }
    set new [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new eq "NULL"} {
        error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "Scan swap: $swapped flops now scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "flop [$inst getName] of [[$inst getMaster] getName] has no scan twin"
    }
}

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
