# Netlist from a layout database

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Leave out the cells that carry no logic
set physical {}
foreach master [concat $::env(TAP_CELL) $::env(FILL_CELLS)] {
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
        lappend physical $master
    }
}
puts "Netlist: leaving out [join $physical {, }]"

# Take off the ports that the reference lacks, such as the scan outputs for the functional check
set dropped 0
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    foreach term [$block getBTerms] {
        foreach pattern $::env(NETLIST_DROP_PORTS) {
            if {[string match $pattern [$term getName]]} {
                odb::dbBTerm_destroy $term
                incr dropped
                break
            }
        }
    }
    puts "Netlist: $dropped ports taken off"
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
