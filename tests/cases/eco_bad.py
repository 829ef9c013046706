#!/usr/bin/env python3
"""Bad ECO for the ECO check"""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW = os.path.join(ROOT, os.environ.get("FLOW", os.path.join("build", "flow")))
ECO = os.path.join(ROOT, os.environ.get("ECO", os.path.join("build", "eco")))
OUT = os.path.join(ECO, "tests")
FROZEN = os.path.join(FLOW, "6_final.def")

# Move the first macro by one site and one power strap by one grid step, and add a withdrawn cell to the netlist
os.makedirs(OUT, exist_ok=True)
bad_def = os.path.join(OUT, "eco_bad.def")
moved_macro = moved_strap = False
with open(FROZEN) as text, open(bad_def, "w") as out:
    section = None
    for line in text:
        if re.match(r"(COMPONENTS|SPECIALNETS) \d+ ;", line):
            section = line.split()[0]
        if section == "COMPONENTS" and not moved_macro and " fakeram_" in line:
            line = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 54} {m.group(2)} )", line, count=1)
            moved_macro = True
        if section == "SPECIALNETS" and not moved_strap and re.search(r"(ROUTED|NEW) M8 ", line):
            line = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 2} {m.group(2)} )", line, count=1)
            moved_strap = True
        out.write(line)
if not (moved_macro and moved_strap):
    print(f"eco_bad: {FROZEN} has no macro or no M8 strap to move")
    sys.exit(2)

bad_netlist = os.path.join(OUT, "eco_bad.v")
with open(bad_netlist, "w") as out:
    out.write("module ltm (a, y);\n  input a;\n  output y;\n  NAND2xp5_ASAP7_75t_R _100_ (.A(a), .B(a), .Y(y));\nendmodule\n")

# Run the check on the bad ECO, which must fail on each of the three faults
print(f"running the ECO check on {bad_def}", flush=True)
result = subprocess.run(
    [sys.executable, os.path.join(ROOT, "flow", "check_eco.py"), "--frozen", FROZEN, "--eco", bad_def,
     "--netlist", bad_netlist, "--gds", os.path.join(ECO, "eco.gds"),
     "--withdrawn", os.path.join(ROOT, "build", "late-kit", "withdrawn_cells.txt")],
    capture_output=True, text=True)
print(result.stdout, end="")
expected = ["1 macros moved", "power grid changed", "1 in the netlist"]
missing = [text for text in expected if text not in result.stdout]
if result.returncode != 1 or missing:
    print(f"eco_bad: the check did not fail as it must (exit {result.returncode}, not seen: {missing})")
    sys.exit(1)
print("eco_bad: the check failed on the bad ECO, as it must")
