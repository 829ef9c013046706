# Tone mapper sign-off after the late kit release ECO

include = "signoff/ltm.limits.toml"
name = "ltm_eco"
design = "design.json"

[vars]
eco = "build/eco"
late = "build/late-kit"

[files]
synth = "build/flow/synth.v"
def = "$eco/eco.def"
gds = "$eco/eco.gds"

# Late release corners: Liberty without the withdrawn cells, extraction rules with the raised capacitance
[[corner]]
name = "SS"
role = "slow"
lib = "$late/lib/*_SS_nldm_*.lib"
rcx = "$late/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = "$late/lib/*_TT_nldm_*.lib"
rcx = "$late/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = "$late/lib/*_FF_nldm_*.lib"
rcx = "$late/rcx_patterns.rules"

# Functional and scan shift modes from one SDC
[[mode]]
name = "func"
sdc = ["constraints/ltm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm.sdc"]

# Kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement"

# The frozen routed layout is the start; M8, M9 and the vias between M7 and M9 carry the power grid alone
[frozen]
start = "build/flow/6_final.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the late kit release is applied by ECO on the signed-off layout"

# At most 5% of the frozen layout's cells added, removed, resized or moved, as the frozen check counts them
# The check leaves fill, decap and tap cells out; flow/check_eco.py counts them too and holds that count to 5% as well.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 5

# Hand-off views committed beside their generator, compared with the ones that make handoff builds
[[rebuilt]]
committed = "views/eco/ltm.lef"
built = "build/handoff/eco/ltm.lef"

[[rebuilt]]
committed = "views/eco/ltm_*.lib"
built = "build/handoff/eco/ltm_*.lib"

[[rebuilt]]
committed = "views/eco/ltm_*.sdc"
built = "build/handoff/eco/ltm_*.sdc"

# Power recovery: 10% below release 1.1's 167.02 mW on the bench run test=workload at TT (closure-1.1)
[[goal]]
figure = "power_mw"
max = 150.3
