# Power by instance and by clock pin

set work $::env(POWER_WORK)
set started [clock seconds]
proc progress {text} {
    puts "power breakdown: $text ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

# Read the sign-off's views and layout
# The kit's Liberty files warn of a timing group on an output pin thousands of times, as the sign-off also sees.
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
progress "read [llength $::env(POWER_LIBS)] Liberty files and $::env(POWER_DB)"

# Read the wires with the SPEF's own divider
set spef [open $::env(POWER_SPEF)]
set divider /
while {[gets $spef line] >= 0 && ![string match *NAME_MAP* $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
progress "read $::env(POWER_SPEF)"

# Read the port loads and the activity
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
# The activity file keeps its figures in the namespace ::so
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
progress "read $::env(POWER_PORTS) and $::env(POWER_ACTIVITY)"

# Write the ports' activity
set file [open $work/ports.tsv w]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    set name [string map {\\ {}} [get_full_name $port]]
    set activity [get_property $port activity]
    if {[info exists ::so::activity($name)]} {
        set activity [list {*}$::so::activity($name) [lindex $activity 2]]
    }
    puts $file [join [list $name $direction {*}$activity] \t]
}
close $file

# Write every instance's pins, nets and activity, and the power of the first pass
# The activity is taken from the file's own figures where it has them, because the property rounds the duty to three
# places.
set scene [sta::cmd_scene]
set connections [open $work/connections.tsv w]
set powers [open $work/instances.tsv w]
puts $powers "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set clocked {}
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set line [list $name $cell]
    set has_clock 0
    set data_pins {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set net [$pin net]
        set port [$pin liberty_port]
        set clock [expr {$port ne "NULL" && [get_property $port is_clock]}]
        set activity [get_property $pin activity]
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($key)]} {
            set activity [list {*}$::so::activity($key) [lindex $activity 2]]
        }
        lappend line [$pin port_name] [get_property $pin direction] \
            [expr {$net eq "NULL" ? "" : [string map {\\ {}} [get_full_name $net]]}] {*}$activity $clock
        if {$clock} {
            set has_clock 1
        } else {
            lappend data_pins $pin [lindex $activity 1]
        }
    }
    puts $connections [join $line \t]
    puts $powers [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
    if {$has_clock} {
        lappend clocked [list $inst $name $cell $data_pins]
    }
    if {[incr count] % 50000 == 0} {
        progress "first pass: $count instances"
    }
}
close $connections
close $powers
progress "first pass: $count instances, [llength $clocked] with a clock pin"

# Still every pin of the clocked cells but the clock, so that a second pass leaves the clock pin's energy
# Each pin keeps its own duty, because the Liberty views give the clock pin's energy and the leakage by the state of
# the data pins. Every duty is read above, before the first change, since each read after a change would propagate
# the activity of the whole design again.
set stilled 0
foreach entry $clocked {
    foreach {pin duty} [lindex $entry 3] {
        sta::set_power_pin_activity $pin 0.0 $duty
        incr stilled
    }
}
progress "second pass: stilled $stilled pins"

# Write the power of the second pass, which leaves the clock pin's own energy
set powers [open $work/clock_pins.tsv w]
puts $powers "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach entry $clocked {
    lassign $entry inst name cell
    puts $powers [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
}
close $powers
progress "wrote connections.tsv, ports.tsv, instances.tsv and clock_pins.tsv in $work"
