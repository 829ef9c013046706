# Synthesis of the tone mapper

set_thread_count $::env(THREADS)

# Read the slow corner
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Bar withdrawn cells and cells without a scan twin
set barred [split [string trim [read [open $::env(WITHDRAWN_LIST)]]] "\n"]
set_dont_use -quiet [concat $barred $::env(BARRED_CELLS) SDFH*]

# Keep every register of the RTL, with its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources {}
set list_dir [file dirname $::env(RTL_LIST)]
foreach line [split [read [open $::env(RTL_LIST)]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file pathtype $line] ne "absolute" && ![file exists $line]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
read_rtl -top ltm -parameter REMAP_LEVELS=$::env(REMAP_LEVELS) {*}$sources

# Constrain in the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep the clock gates instantiated in the RTL, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Build, and keep the inner stages that guide the equivalence check
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
file mkdir [file dirname $::env(SYNTH_NETLIST)]
report_results
report_cell_usage > [file rootname $::env(SYNTH_NETLIST)].cells.txt
write_netlist $::env(SYNTH_NETLIST)
