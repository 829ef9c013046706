#!/usr/bin/env python3
"""Inputs on which the late kit derivation must fail"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "late_kit.py")

LIBERTY = """library (small) {
  time_unit : "1ps" ;
  cell (%s) {
    area : 0.1 ;
    pin (A) { direction : input ; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    area : 0.2 ;
    pin (A) { direction : input ; }
  }
}
"""
RC = "set_layer_rc -layer %s -resistance 1.0E-02 -capacitance 1.0E-01\n"
RULES = """Extraction Rules for OpenRCX

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 1 width 0.018
0.018 1e-05 2e-05 0.01
END DIST
"""


def run(folder, cell, layers):
    lib = os.path.join(folder, "cells.lib")
    with open(lib, "w") as out:
        out.write(LIBERTY % cell)
    rc = os.path.join(folder, "setRC.tcl")
    with open(rc, "w") as out:
        out.writelines(RC % f"M{layer}" for layer in layers)
    rules = os.path.join(folder, "rules")
    with open(rules, "w") as out:
        out.write(RULES)
    return subprocess.run([sys.executable, SCRIPT, "--libs", lib, "--rc", rc, "--rules", rules,
                           "--out", os.path.join(folder, "out")], capture_output=True, text=True)


cases = [
    ("nothing withdrawn", "INVx1_ASAP7_75t_R", range(1, 8), "no cell is withdrawn"),
    ("a layer without layer RC", "INVxp33_ASAP7_75t_R", range(1, 7), "no capacitance of M7"),
    ("rules without M1 and M3 to M7", "AO33x2_ASAP7_75t_R", range(1, 8), "no capacitance table of M1, M3"),
]
failed = 0
for name, cell, layers, message in cases:
    with tempfile.TemporaryDirectory() as folder:
        result = run(folder, cell, layers)
    output = result.stdout + result.stderr
    if result.returncode == 0 or message not in output:
        print(f"late_kit_bad: {name}: the derivation did not fail with '{message}' (exit {result.returncode})")
        failed += 1
    else:
        print(f"late_kit_bad: {name}: failed as it must ({message})")
print(f"{len(cases) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
