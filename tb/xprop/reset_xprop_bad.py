#!/usr/bin/env python3
"""Bad inputs of the reset X check, each of which must fail it for its own reason"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def copy_without_reset(rtl_list, output, module_file, register):
    """Copy an RTL list and remove the reset assignment of one register"""

    # copy every listed file, each path as given or else relative to the list
    base = os.path.dirname(rtl_list)
    os.makedirs(output, exist_ok=True)
    copies = []
    for line in open(rtl_list):
        entry = line.split("//")[0].split("#")[0].strip()
        if not entry:
            continue
        source = entry if os.path.isfile(entry) else os.path.join(base, entry)
        if not os.path.isfile(source):
            sys.exit(f"missing: {entry}, listed in {rtl_list}")
        copy = os.path.join(output, os.path.basename(source))
        shutil.copyfile(source, copy)
        copies.append(copy)
    with open(os.path.join(output, "files.f"), "w") as listing:
        listing.write("\n".join(copies) + "\n")

    # drop the register's assignment from the first reset branch that has one
    target = os.path.join(output, os.path.basename(module_file))
    if target not in copies:
        sys.exit(f"{module_file} is not in {rtl_list}")
    text = open(target).read()
    assignment = re.compile(r"\b%s\s*<=\s*[^;]*;" % re.escape(register))
    for branch in re.finditer(r"if\s*\(\s*(reset|!\s*rst_n|~\s*rst_n)\s*\)(.*?)\belse\b", text, re.S):
        found = assignment.search(text, branch.start(2), branch.end(2))
        if found:
            text = text[:found.start()] + text[found.end():]
            open(target, "w").write(text)
            print(f"{target}: removed '{found[0]}' from the reset branch")
            return os.path.join(output, "files.f")
    sys.exit(f"no reset assignment of {register} found in {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="file list of the RTL")
    parser.add_argument("--gates", required=True, help="netlist built at --levels")
    parser.add_argument("--levels", required=True, type=int, help="K that builds the RTL and the netlist")
    parser.add_argument("--work", default="build/xprop/bad", help="folder for the runs")
    args = parser.parse_args()

    # case name, options of tb/xprop/reset_xprop.sh, and the line that its output must hold
    wrong = str(args.levels + 2)
    levels = ["--levels", str(args.levels)]
    os.makedirs(args.work, exist_ok=True)
    unreset = copy_without_reset(args.rtl, os.path.join(args.work, "unreset"), "ltm_sequencer.v", "state")
    cases = [
        ("no-state-reset", levels + ["--rtl", unreset], r": (s_axis_tready|m_axis_\w+|scan_out\[\d\]) is [xz]"),
        ("rtl-packet-for-other-k", levels + ["--rtl", args.rtl, "--packet-levels", wrong],
         r"the frame did not come out whole"),
        ("rtl-packet-for-other-k", levels + ["--rtl", args.rtl, "--packet-levels", wrong],
         r"m_axis_tlast or m_axis_tuser on the wrong beat"),
        ("gates-packet-for-other-k", levels + ["--gates", args.gates, "--packet-levels", wrong],
         r"the frame did not come out whole"),
        ("rtl-output-held", levels + ["--rtl", args.rtl, "--hold-output-from", "2040"],
         r"the block is not idle after the frame"),
        ("gates-other-k", ["--levels", wrong, "--gates", args.gates],
         r"the netlist has %d remap slices \(g_slice\), but K = %s was given" % (args.levels, wrong)),
        ("no-levels", ["--rtl", args.rtl], r"missing: --levels"),
    ]

    # run each case once, and judge every expected line of it
    outputs = {}
    failed = 0
    for name, options, expected in cases:
        if name not in outputs:
            print(f"bad input {name}: tb/xprop/reset_xprop.sh {' '.join(options)}", flush=True)
            work = os.path.join(args.work, name)
            shutil.rmtree(work, ignore_errors=True)
            result = subprocess.run(["tb/xprop/reset_xprop.sh"] + options + ["--work", work],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            logs = "".join(open(os.path.join(work, log)).read()
                           for log in ("rtl.log", "gates.log") if os.path.isfile(os.path.join(work, log)))
            outputs[name] = (result.returncode, result.stdout, result.stdout + logs)
        status, stdout, text = outputs[name]
        lines = stdout.rstrip().splitlines()
        last = lines[-2] if len(lines) >= 2 else ""
        if status != 0 and last == "XPROP FAIL" and re.search(expected, text):
            print(f"  failed as it must: {expected}")
        else:
            print(f"  NOT CAUGHT: exit status {status}, last lines {lines[-2:]}, no line matching '{expected}'")
            failed += 1

    print(f"{len(cases) - failed} of {len(cases)} bad-input checks failed the reset X check as they must")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
