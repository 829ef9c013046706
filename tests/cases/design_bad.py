#!/usr/bin/env python3
"""Bad layout and constraints for the design check"""

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW = os.path.join(ROOT, os.environ.get("FLOW", os.path.join("build", "flow")))
OUT = os.path.join(FLOW, "tests")


def move(text, name, dx, dy):
    pattern = re.compile(r"^(\s*- %s \S+ \+ \S+ \( )(-?\d+) (-?\d+)( \))" % re.escape(name), re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit("design_bad: %s not in the placed DEF" % name)
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    return text[:match.start()] + "%s%d %d%s" % (match.group(1), x, y, match.group(4)) + text[match.end():]


def main():
    placed = os.path.join(FLOW, "4_place.def")
    with open(placed) as file:
        text = file.read()

    # Push slice 0's A macro into B and off the pin tracks, drop S0 below the core, and cut every cell off VDD
    text = move(text, r"g_slice\[0\].u_slice.u_sram_a.u_macro", 20000, 5)
    text = move(text, "u_input_pyramid.u_sram_s0.u_macro", 0, -5000)
    text, count = re.subn(r"\( \* VDD \)", "", text)
    if not count:
        raise SystemExit("design_bad: the placed DEF joins no cell pins to VDD")

    os.makedirs(OUT, exist_ok=True)
    bad = os.path.join(OUT, "design_bad.def")
    with open(bad, "w") as file:
        file.write(text)
    print("wrote %s" % bad, flush=True)

    # Run the check on the bad layout with the bad constraints
    environment = dict(os.environ, CHECK_DEF=bad, CHECK_SDC=os.path.join(ROOT, "tests", "cases", "design_bad.sdc"),
                       SIGNOFF_MODE="func")
    command = shlex.split(os.environ["PNR_RUN"]) + [os.path.join(ROOT, "flow", "check_design.tcl")]
    print("running the design check on the bad layout", flush=True)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    print("\n".join(verdicts))

    expected = ["FAIL sdc func", "FAIL unconstrained func", "FAIL macros inside the core", "FAIL macro overlap",
                "FAIL macro grid", "FAIL supply pins"]
    missing = [item for item in expected if not any(line.startswith(item + ":") for line in verdicts)]
    if result.returncode != 1 or missing:
        print(result.stdout[-3000:])
        print("design_bad: the check did not fail as it must (exit %d, missing %s)" % (result.returncode, missing))
        return 1
    print("design_bad: the check failed on the bad layout and constraints, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
