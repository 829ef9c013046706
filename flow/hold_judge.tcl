# Hold at the fast corner as the sign-off's timer reads it

# The ECO rounds repair hold in the place-and-route session, whose timer gave the clock mux and the macros' last
# clock stages up to 0.9 ps other delays than the sign-off's on the same SPEF and Liberty. This session times the
# round's layout in OpenROAD, as the sign-off does, and its worst hold decides whether another round is needed.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
foreach lib $::env(JUDGE_LIBS) {
    read_liberty $lib
}
read_def $::env(JUDGE_DEF)

# Read the functional mode's constraints on the built tree, then the round's extracted wires
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $::env(JUDGE_SPEF)

# Report the worst hold slack and its path
set worst [worst_slack -min]
set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
set endpoint [get_full_name [get_property $path endpoint]]
puts [format "hold judge: worst %.2f ps at %s" $worst $endpoint]
report_checks -path_delay min -group_path_count 5 -format end -digits 2
