# Tone mapper sign-off

include = "signoff/ltm.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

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

# Hand-off views committed beside their generator, compared with the ones that make handoff builds
[[rebuilt]]
committed = "views/frozen/ltm.lef"
built = "build/handoff/frozen/ltm.lef"

[[rebuilt]]
committed = "views/frozen/ltm_*.lib"
built = "build/handoff/frozen/ltm_*.lib"

[[rebuilt]]
committed = "views/frozen/ltm_*.sdc"
built = "build/handoff/frozen/ltm_*.sdc"

# Area recovery: the analysis estimates 97,752 cells after the level-0 blend and weight (107,522 less 6,270 and
# 3,500); 5% over that
[[goal]]
figure = "synth_cells"
max = 102600

# Power recovery: 10% below release 1.1's 166.34 mW on the bench run test=workload at TT (closure-1.1)
[[goal]]
figure = "power_mw"
max = 149.7
