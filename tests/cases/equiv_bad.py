#!/usr/bin/env python3
"""Bad netlist for the equivalence check"""

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW = os.path.join(ROOT, os.environ.get("FLOW", os.path.join("build", "flow")))


def main():
    placed = os.path.join(FLOW, "equiv", "placed.v")
    with open(placed) as file:
        text = file.read()

    # Turn the first AND gate into an OR gate
    text, count = re.subn(r"\bAND2x2_ASAP7_75t_R\b", "OR2x2_ASAP7_75t_R", text, count=1)
    if not count:
        print("equiv_bad: %s holds no AND2x2_ASAP7_75t_R" % placed)
        return 1
    bad = os.path.join(FLOW, "equiv_bad", "bad.v")
    os.makedirs(os.path.dirname(bad), exist_ok=True)
    with open(bad, "w") as file:
        file.write(text)
    print("equiv_bad: wrote %s with one AND gate made an OR gate" % bad, flush=True)

    # Only a proof passes, so a difference (exit 1) and a search that finds no proof (exit 2) both fail the check
    result = subprocess.run([os.environ["EQUIV_RUN"], bad, os.path.join(FLOW, "equiv_bad")])
    if result.returncode == 0:
        print("equiv_bad: the check passed a netlist that differs from the RTL")
        return 1
    print("equiv_bad: the check failed on the bad netlist (exit %d), as it must" % result.returncode)
    return 0


if __name__ == "__main__":
    sys.exit(main())
