#!/usr/bin/env python3
"""Bad inputs for the pin and macro tables"""

import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Two line stores, a tap cell, a clock pin west, an output east and a supply strap on M9
LEF = """VERSION 5.8 ;
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64
END LIBRARY
"""

DEF_HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ltm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 3 ;
    - u_input_pyramid.u_sram_s0.u_macro fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
    - u_level_filter.u_sram_s3.u_macro fakeram_256x64 + FIXED ( 30000 1104 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 20000 45000 ) N ;
END COMPONENTS
"""

DEF_PINS = """PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 9280 25000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 20000 ) N ;
END PINS
END DESIGN
"""

SKEW = """read build/flow/8_eco.odb
skew {corner}: u_input_pyramid.u_sram_s0.u_macro leads its 138 registers by 19.7 ps
skew {corner}: u_level_filter.u_sram_s3.u_macro leads its 130 registers by 16.5 ps
"""

POWER = """instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w
TAP_0\tTAPCELL_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0
u_input_pyramid.u_sram_s0.u_macro\tfakeram_256x64\t0.0009\t0.00005\t0.00005\t0.001
u_level_filter.u_sram_s3.u_macro\tfakeram_256x64\t0.0009\t0.00005\t0.00005\t0.001
"""

LIMITS = """[power]
macro_mw.fakeram_256x64 = 2.5
"""


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def report(folder, def_path, macro_mw):
    with open(def_path, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    content = {
        "checks": {"power": {"items": [{"name": "total", "text": "9.0 mW on the run test=case, mode func, corner TT"}]}},
        "figures": {"macro_power_mw": macro_mw},
        "inputs": {"case.def": digest},
    }
    return write(folder, "report.json", json.dumps(content))


def pin_command(def_path, out):
    return [sys.executable, os.path.join(ROOT, "flow", "pin_table.py"), "--def", def_path, "--layout-run", "case", "--out", out]


# The macro table runs in the case folder and takes its inputs by their paths there, as from the project's root
def macro_command(folder, def_path, slow, power, out, relative=True):
    name = (lambda path: os.path.relpath(path, folder)) if relative else (lambda path: path)
    return [sys.executable, os.path.join(ROOT, "flow", "macro_table.py"), "--def", name(def_path),
            "--lef", os.path.join(folder, "case.lef"), "--skew-fast", name(os.path.join(folder, "skew_fast.log")),
            "--skew-slow", name(slow), "--power", name(power), "--limits", name(os.path.join(folder, "limits.toml")),
            "--layout-run", "case", "--power-run", "case", "--out", out]


def main():
    folder = tempfile.mkdtemp(prefix="tables_bad_")
    write(folder, "case.lef", LEF)
    write(folder, "limits.toml", LIMITS)
    write(folder, "skew_fast.log", SKEW.format(corner="fast"))
    good_slow = write(folder, "skew_slow.log", SKEW.format(corner="slow"))
    good_def = write(folder, "case.def", DEF_HEAD + DEF_PINS)
    os.makedirs(os.path.join(folder, "power"))
    good_power = write(os.path.join(folder, "power"), "instances.tsv", POWER)
    report(folder, good_def, 7.0)

    # Each bad input differs from the good set in one file
    no_pins = write(folder, "no_pins.def", DEF_HEAD + "END DESIGN\n")
    cut = write(folder, "cut.def", DEF_HEAD.split("    - u_level_filter")[0])
    short_slow = write(folder, "short_slow.log", SKEW.format(corner="slow").rsplit("skew slow: u_level_filter", 1)[0])
    other = os.path.join(folder, "other")
    os.makedirs(os.path.join(other, "power"))
    short_power = write(os.path.join(other, "power"), "instances.tsv", POWER.rsplit("u_level_filter", 1)[0])
    report(other, good_def, 7.0)
    stranger = os.path.join(folder, "stranger")
    os.makedirs(os.path.join(stranger, "power"))
    stranger_power = write(os.path.join(stranger, "power"), "instances.tsv", POWER)
    report(stranger, no_pins, 7.0)

    out = os.path.join(folder, "out.rst")
    cases = [
        ("pins of a good DEF", pin_command(good_def, out), 0, "pin table: wrote"),
        ("macros of a good layout", macro_command(folder, good_def, good_slow, good_power, out), 0, "macro table: wrote"),
        ("pins of a DEF without PINS", pin_command(no_pins, out), 2, "has no PINS section"),
        ("macros of a cut DEF", macro_command(folder, cut, good_slow, good_power, out), 2, "ends inside its COMPONENTS section"),
        ("macro without a slow lead", macro_command(folder, good_def, short_slow, good_power, out), 1,
         "u_level_filter.u_sram_s3.u_macro has no lead in the slow skew report"),
        ("macro without power", macro_command(folder, good_def, good_slow, short_power, out), 1,
         "u_level_filter.u_sram_s3.u_macro has no power figure"),
        ("power of another layout", macro_command(folder, good_def, good_slow, stranger_power, out), 1, "did not read"),
        ("inputs named by absolute paths", macro_command(folder, good_def, good_slow, good_power, out, relative=False), 1,
         "is not a path in the repository or its build folder"),
    ]
    passed = 0
    failed = 0
    for name, command, status, message in cases:
        result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
        output = result.stdout + result.stderr
        if result.returncode == status and message in output:
            passed += 1
            last = [line for line in output.splitlines() if message in line]
            print("tables_bad: %s: exit %d, %s" % (name, result.returncode, last[0].strip()), flush=True)
        else:
            failed += 1
            print("tables_bad: %s: expected exit %d with '%s', got exit %d:" % (name, status, message, result.returncode), flush=True)
            print(output, flush=True)
    print("tables_bad: %d passed, %d failed" % (passed, failed), flush=True)
    if failed:
        print("tables_bad: inputs kept in %s" % folder, flush=True)
        return 1
    shutil.rmtree(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
