# Extraction of the routed wires as the sign-off reads them
#
# Reads the LEFs and a routed DEF, gives each cut layer the kit's resistance per cut, extracts with the rules file
# and writes SPEF. The kit's set_layer_rc file gives via resistances in kilohms, while the database holds ohms, so
# that a session that sources the file before extracting times every via at a thousandth of its resistance.

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistance in ohms from the kit's "set_layer_rc -via NAME -resistance KILOHMS" lines
set file [open $::env(EXTRACT_RC)]
set cuts 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            error "$::env(EXTRACT_RC): no layer $name"
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    } elseif {[regexp {set_layer_rc.*-via} $line]} {
        error "$::env(EXTRACT_RC): cannot read \"$line\""
    }
}
close $file
if {$cuts == 0} {
    error "$::env(EXTRACT_RC): no via resistance"
}
puts "extract: $cuts cut layers given the kit's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
