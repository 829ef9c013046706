# Extracted wires as the sign-off reads them
#
# The router's own extraction read the worst hold path of the area-recovered layout at FF 6.9 ps above the sign-off
# (+10.3 against +3.4 ps) with each of its extraction versions. The sign-off extracts with OpenROAD's OpenRCX, so
# the routed layout goes out as DEF, flow/extract.tcl extracts it in that tool (EXTRACT_RUN), and the SPEF is read
# back. This extraction gave the sign-off's SPEF byte for byte on the frozen layout.

# Extract the routed wires of the open database into the SPEF file spef, with the layer RC file rc and the rules
# file rules; the DEF and log of the extraction are named base.def and base.log
proc extract_signoff {rc rules base spef} {
    set def $base.def
    set log $base.log
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_RC) $rc
    set ::env(EXTRACT_RULES) $rules
    set start [clock seconds]
    file delete $spef
    if {[catch {exec {*}$::env(EXTRACT_RUN) > $log 2>@1} message]} {
        error "extraction of $def failed: $message (see $log)"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction of $def wrote no SPEF (see $log)"
    }
    puts "extracted as the sign-off does in [expr {[clock seconds] - $start}] s"
    file delete $def
}

# Extract the routed wires of the open database and read them
proc read_extracted {rc rules base} {
    extract_signoff $rc $rules $base $base.spef
    read_spef $base.spef
}

# Time hold at the fast corner on the wires just extracted into base.spef, in a session of the sign-off's timer
# (JUDGE_RUN), and return the worst slack; the layout is written to base_judge.def for it
proc judge_hold {libs base} {
    set def ${base}_judge.def
    set log ${base}_judge.log
    write_def $def
    set ::env(JUDGE_DEF) $def
    set ::env(JUDGE_SPEF) $base.spef
    set ::env(JUDGE_LIBS) $libs
    set start [clock seconds]
    if {[catch {exec {*}$::env(JUDGE_RUN) > $log 2>@1} message]} {
        error "hold judge on $def failed: $message (see $log)"
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^hold judge: worst (\S+) ps at (\S+)$} $text -> worst endpoint] || ![string is double -strict $worst]} {
        error "hold judge on $def printed no worst hold slack (see $log)"
    }
    puts [format "hold judge: %.2f ps at %s, read in %d s by the sign-off's timer" $worst $endpoint \
        [expr {[clock seconds] - $start}]]
    file delete $def
    return $worst
}

