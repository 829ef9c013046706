# Strict constraint reading

# Read the SDC and stop where a name matches nothing or a command is left without effect
# The timer only warns in these cases, and the constraint is then silently lost. Other warnings printed during the
# read, such as those of the libraries at the first timing update, pass through.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC)
    }
    tee -quiet -variable messages [list read_sdc $sdc]
    puts -nonewline $messages
    set faults [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing|ERROR|Error).*$} $messages]
    if {[llength $faults]} {
        error "$sdc: [llength $faults] names that match nothing or commands without effect, such as [lindex $faults 0]"
    }
}
