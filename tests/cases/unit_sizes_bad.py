#!/usr/bin/env python3
"""Bad inputs for the unit and part sizes"""

import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

FLOP = "DFFHQNx1_ASAP7_75t_R"
AREAS = {
    FLOP: 0.2916,
    "SDFHx1_ASAP7_75t_R": 0.3645,
    "INVx1_ASAP7_75t_R": 0.04374,
    "ICGx1_ASAP7_75t_R": 0.26244,
    "fakeram_256x128": 1375.941,
    "fakeram_256x64": 687.971,
}

# One register or gate in every unit that the parts split, and a numbered inverter in front of a slice register
CELLS = [
    (FLOP, "g_slice[0].u_slice.tag_valid$_DFF_P_"),
    (FLOP, "g_slice[0].u_slice.u_remap_even.log_1[0]$_DFF_P_"),
    (FLOP, "g_slice[0].u_slice.u_level0_odd_word.g_field[0].content[0]$_DFF_P_"),
    ("ICGx1_ASAP7_75t_R", "g_slice[0].u_slice.u_pipe_gate.u_cell"),
    (FLOP, "g_slice[0].u_slice.u_sram_a.request_held$_DFF_P_"),
    ("ICGx1_ASAP7_75t_R", "g_slice[0].u_slice.u_sram_a.u_request_gate.u_cell"),
    ("fakeram_256x128", "g_slice[0].u_slice.u_sram_a.u_macro"),
    (FLOP, "u_input_pyramid.delayed_q[0]$_DFF_P_"),
    (FLOP, "u_input_pyramid.u_sram_s0.head_word[0]$_DFF_P_"),
    ("fakeram_256x64", "u_input_pyramid.u_sram_s0.u_macro"),
    (FLOP, "u_level_filter.request$_DFF_P_"),
    (FLOP, "u_config.beat_index[0]$_DFF_P_"),
    (FLOP, "u_collapse.out_valid$_DFF_P_"),
]
STRAY = (FLOP, "g_slice[0].u_slice.stray_flag$_DFF_P_")


def instance(cell, name, index):
    if name.startswith("_"):
        pins = [("A", "in_%d" % index), ("Y", name)]
    elif cell.startswith("fakeram"):
        pins = [("rd_out", "out_%d" % index), ("addr_in", "in_%d" % index), ("we_in", "in_%d" % index),
                ("wd_in", "in_%d" % index), ("clk", "clk"), ("ce_in", "in_%d" % index)]
    elif cell.startswith("ICG"):
        pins = [("GCLK", "out_%d" % index), ("CLK", "clk"), ("ENA", "in_%d" % index), ("SE", "scan_en")]
    else:
        pins = [("QN", "out_%d" % index), ("CLK", "clk"), ("D", "_000_" if name == CELLS[0][1] else "in_%d" % index)]
    lines = ["  %s \\%s  (" % (cell, name)]
    lines += ["    .%s(%s)%s" % (pin, net, "," if number < len(pins) - 1 else "") for number, (pin, net) in enumerate(pins)]
    return "\n".join(lines + ["  );"])


def netlist(cells):
    cells = [("INVx1_ASAP7_75t_R", "_000_")] + cells
    body = [instance(cell, name, index) for index, (cell, name) in enumerate(cells)]
    return "module ltm (clk, scan_en);\n  input clk;\n  input scan_en;\n\n%s\nendmodule\n" % "\n".join(body)


def liberty(areas):
    cells = "".join("  cell (%s) {\n    area : %s;\n  }\n" % item for item in areas.items())
    return "library (case) {\n%s}\n" % cells


def log(cells, area):
    registers = sum(1 for cell, name in cells if cell.startswith("DFF"))
    return "cells %d\nregisters %d\narea %.3f\n" % (len(cells) + 1, registers, area)


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def command(netlist_path, log_path, liberty_path, parts=True):
    result = [sys.executable, os.path.join(ROOT, "flow", "unit_sizes.py"), netlist_path, "--log", log_path]
    if parts:
        result.append("--parts")
        if liberty_path:
            result += ["--liberty", liberty_path]
    return result


def main():
    folder = tempfile.mkdtemp(prefix="unit_sizes_bad_")
    area = AREAS["INVx1_ASAP7_75t_R"] + sum(AREAS[cell] for cell, name in CELLS)
    good = write(folder, "good.v", netlist(CELLS))
    good_log = write(folder, "good.log", log(CELLS, area))
    good_liberty = write(folder, "good.lib", liberty(AREAS))

    # Each bad input differs from the good set in one file
    stray = write(folder, "stray.v", netlist(CELLS + [STRAY]))
    stray_log = write(folder, "stray.log", log(CELLS + [STRAY], area + AREAS[FLOP]))
    no_config = [item for item in CELLS if not item[1].startswith("u_config.")]
    short = write(folder, "no_config.v", netlist(no_config))
    short_log = write(folder, "no_config.log", log(no_config, area - AREAS[FLOP]))
    no_inverter = write(folder, "no_inverter.lib", liberty({cell: value for cell, value in AREAS.items() if cell[:3] != "INV"}))
    no_twin = write(folder, "no_twin.lib", liberty({cell: value for cell, value in AREAS.items() if cell[:4] != "SDFH"}))
    wrong_log = write(folder, "wrong.log", log(CELLS, area + 0.01))

    cases = [
        ("units of a good netlist", command(good, good_log, None, parts=False), 0, "PASS rows add up"),
        ("parts of a good netlist", command(good, good_log, good_liberty), 0, "PASS parts add up"),
        ("a slice register that no pattern matches", command(stray, stray_log, good_liberty), 1,
         "stray_flag of Remap slices g_slice[0] matches no part"),
        ("a slice register that no pattern matches, totals", command(stray, stray_log, good_liberty), 1,
         "parts of Remap slices g_slice[0] add up to 3 registers, the unit has 4"),
        ("a split unit missing", command(short, short_log, good_liberty), 1, "the netlist has no cell of Configuration"),
        ("a cell without area", command(good, good_log, no_inverter), 1, "no area for 1 cells of the netlist"),
        ("a flop without a scan twin", command(good, good_log, no_twin), 1, "the scan twin of DFFHQNx1_ASAP7_75t_R"),
        ("an area the log does not give", command(good, wrong_log, good_liberty), 1, "the Liberty areas add up to"),
        ("parts without Liberty files", command(good, good_log, None), 1, "--parts needs the Liberty files"),
    ]
    passed = 0
    failed = 0
    for name, arguments, status, message in cases:
        result = subprocess.run(arguments, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == status and message in output:
            passed += 1
            last = [line for line in output.splitlines() if message in line]
            print("unit_sizes_bad: %s: exit %d, %s" % (name, result.returncode, last[0].strip()), flush=True)
        else:
            failed += 1
            print("unit_sizes_bad: %s: expected exit %d with '%s', got exit %d:" % (name, status, message, result.returncode),
                  flush=True)
            print(output, flush=True)
    print("unit_sizes_bad: %d passed, %d failed" % (passed, failed), flush=True)
    if failed:
        print("unit_sizes_bad: inputs kept in %s" % folder, flush=True)
        return 1
    shutil.rmtree(folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
