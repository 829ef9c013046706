#!/usr/bin/env python3
"""Bad inputs for the power breakdown"""

import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Two macros, a register and a NAND gate, with 10.0 mW of cells and 6.5 mW of full-load adders
POWER = """instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w
u_input_pyramid.u_sram_s0.u_macro\tfakeram_256x64\t0.0028\t0.0001\t0.0001\t0.003
g_slice[0].u_slice.u_sram_a.u_macro\tfakeram_256x128\t0.0028\t0.0001\t0.0001\t0.003
u_input.valid$_DFF_P_\tSDFHx1_ASAP7_75t_R\t0.002\t0.0009\t0.0001\t0.003
_000001_\tNAND2x1_ASAP7_75t_L\t0.0006\t0.0003\t0.0001\t0.001
"""

LIMITS = """[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
"""

FIGURES = {"power_mw": 16.5, "internal_power_mw": 8.2, "switching_power_mw": 1.4, "leakage_power_mw": 0.4,
           "clock_power_mw": 0.0, "sequential_power_mw": 15.5, "combinational_power_mw": 1.0, "macro_power_mw": 12.5,
           "workload_ns": 1000.0}


def write(folder, name, text):
    path = os.path.join(folder, name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as file:
        file.write(text)
    return path


def report(figures):
    return json.dumps({
        "verdict": "SIGNOFF PASS",
        "figures": figures,
        "checks": {"power": {"items": [{"name": "total", "text": "16.5 mW on the run test=workload, mode func, corner TT"}]}},
        "inputs": {},
    })


def make_run(folder, name, power, figures):
    """A run folder with a report and a power table, and no power script"""
    run = os.path.join(folder, name)
    write(run, "report.json", report(figures))
    if power is not None:
        write(run, os.path.join("power", "instances.tsv"), power)
    return run


def real_cases(folder, run):
    """Cases made from the tables of a whole run: a macro row taken out, and power_mw moved by 1%"""
    with open(os.path.join(run, "power", "instances.tsv")) as file:
        lines = file.readlines()
    with open(os.path.join(run, "report.json")) as file:
        content = json.load(file)
    macro = next(index for index, line in enumerate(lines) if "\tfakeram_" in line)
    short = os.path.join(folder, "real_short")
    write(short, "report.json", json.dumps(content))
    write(short, os.path.join("power", "instances.tsv"), "".join(lines[:macro] + lines[macro + 1:]))
    content["figures"]["power_mw"] *= 1.01
    moved = os.path.join(folder, "real_moved")
    write(moved, "report.json", json.dumps(content))
    write(moved, os.path.join("power", "instances.tsv"), "".join(lines))
    name = lines[macro].split("\t")[0]
    return [
        ("%s without the row of %s" % (run, name), short, "differs from the run's power_mw"),
        ("%s with power_mw 1%% higher" % run, moved, "differs from the run's power_mw"),
    ]


def main():
    folder = tempfile.mkdtemp(prefix="power_breakdown_bad_")
    limits = write(folder, "limits.toml", LIMITS)
    moved = dict(FIGURES, power_mw=16.6)
    unparsable = POWER.replace("\t0.0006\t", "\t0.0006 \t0.x\t", 1)
    cases = [
        # The good totals must pass their check before the missing script stops the run
        ("good totals and no power script", make_run(folder, "good", POWER, FIGURES), "power.tcl"),
        ("a macro row taken out", make_run(folder, "short", POWER.replace(
            "u_input_pyramid.u_sram_s0.u_macro\tfakeram_256x64\t0.0028\t0.0001\t0.0001\t0.003\n", ""), FIGURES),
         "differs from the run's power_mw"),
        ("power_mw 0.6% higher", make_run(folder, "moved", POWER, moved), "differs from the run's power_mw"),
        ("no instances.tsv", make_run(folder, "missing", None, FIGURES), "cannot read"),
        ("an unparsable line", make_run(folder, "unparsable", unparsable, FIGURES), "cannot parse"),
        ("a figure that is not a number", make_run(folder, "text", POWER.replace("\t0.0009\t", "\tlow\t"), FIGURES),
         "is not a number"),
        ("no power_mw", make_run(folder, "no_total", POWER, {key: value for key, value in FIGURES.items()
                                                             if key != "power_mw"}), "lacks the figures power_mw"),
    ]
    if len(sys.argv) > 1:
        run = sys.argv[1]
        if os.path.isfile(os.path.join(run, "report.json")) and os.path.isfile(os.path.join(run, "power", "instances.tsv")):
            cases += real_cases(folder, run)
        else:
            print("power_breakdown_bad: %s has no report.json and power/instances.tsv, so no case is made from its "
                  "tables" % run, flush=True)

    passed = 0
    failed = 0
    for name, run, message in cases:
        command = [sys.executable, os.path.join(ROOT, "flow", "power_breakdown.py"), run, "--limits", limits,
                   "--out", os.path.join(run, "breakdown.rst")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
        fail_lines = [line for line in output.splitlines() if line.startswith("power breakdown: FAIL")]
        agreed = "give 16.500 mW, the run's power_mw is 16.500 mW" in output or not run.endswith("good")
        if result.returncode == 2 and fail_lines and message in fail_lines[-1] and agreed:
            passed += 1
            print("power_breakdown_bad: %s: exit 2, %s" % (name, fail_lines[-1]), flush=True)
        else:
            failed += 1
            print("power_breakdown_bad: %s: expected exit 2 with a FAIL line holding '%s', got exit %d:" % (
                name, message, result.returncode), flush=True)
            print(output, flush=True)

    print("power_breakdown_bad: %d passed, %d failed" % (passed, failed), flush=True)
    if failed:
        print("power_breakdown_bad: inputs kept in %s" % folder, flush=True)
        return 1
    shutil.rmtree(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
