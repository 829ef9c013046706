// Lint waivers
`verilator_config

// Rounding shifts and field selects keep only part of a sum or a word.
lint_off -rule UNUSEDSIGNAL -file "*" -match "Bits of signal are not used*"
lint_off -rule UNUSEDSIGNAL -file "*" -match "Bits of function variable are not used*"

// The scan chains are stitched in the layout, so no RTL reads scan_in.
lint_off -rule UNUSEDSIGNAL -file "*rtl/ltm.v" -match "Signal is not used: 'scan_in'"
