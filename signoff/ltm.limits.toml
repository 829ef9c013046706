# Local Laplacian tone mapper: limits from the specification

kind = "block"
kit = "asap7"

# planned size at K = 8 is about 50,000 cells; twice that is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full-load macro power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# test clock, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# upstream colour stage and downstream gain-apply stage
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# tester and test wrapper at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# two pixels per cycle within a line: 256 cycles per 512-pixel line
[[goal]]
figure = "bench_line_cycles"
max = 256

# outline at the 52% starting utilization of the area-recovered netlist (REMAP_LEVELS = 6, 453.33 x 152.55 um die)
[[goal]]
figure = "die_area_um2"
min = 68450
max = 69850
