#!/usr/bin/env python3
"""Bad inputs for flow/drc_windows.py, written as small window GDS files and floorplans; run it with KLayout's Python"""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WIDTH, HEIGHT = 40.0, 20.0


def window(path, column, row, boundary_only=False):
    """A window GDS as the sign-off command clips it: the die boundary and wires of one window and its margin"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ltm")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    if not boundary_only:
        step_x, step_y = WIDTH / 4, HEIGHT / 2
        left, bottom = column * step_x, row * step_y
        for layer in (19, 20, 30):
            top.shapes(layout.layer(layer, 0)).insert(db.DBox(left - 0.5, bottom - 0.5, left + step_x + 0.5, bottom + step_y + 0.5))
    layout.write(path)


def write_lef(path, master):
    with open(path, "w") as file:
        file.write("VERSION 5.8 ;\nMACRO %s\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 8.000 BY 8.000 ;\nEND %s\nEND LIBRARY\n"
                   % (master, master))


def write_def(path, macros=True, rows=True, placed=True):
    """A DEF of the test die: a macro in the south-west window and one in the north, rows beside them, the east column empty"""
    lines = ["VERSION 5.8 ;", "DESIGN ltm ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 20000 ) ;"]
    if rows:
        lines += ["ROW ROW_%d unit 20000 %d N DO 9 BY 1 STEP 1000 0 ;" % (index, 1000 + 1000 * index) for index in range(9)]
        lines += ["ROW ROW_%d unit 1000 %d N DO 19 BY 1 STEP 1000 0 ;" % (index, 1000 + 1000 * index) for index in range(9, 18)]
    components = ["- u_logic INVx1_ASAP7_75t_R + PLACED ( 25000 5000 ) N ;"]
    if macros:
        components.append("- u_sram_s0.u_macro fakeram_8x8 + FIXED ( 1000 1000 ) N ;")
        components.append("- u_sram_s1.u_macro fakeram_8x8\n      + SOURCE DIST" + (" + FIXED ( 21000 11000 ) FN ;" if placed else " ;"))
    lines += ["COMPONENTS %d ;" % len(components)] + ["    " + line for line in components] + ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def run(folders, expect=None, options=()):
    command = [sys.executable, os.path.join(ROOT, "flow", "drc_windows.py"), "--die", str(WIDTH), str(HEIGHT)]
    if expect:
        command += ["--expect", str(expect)]
    result = subprocess.run(command + list(options) + folders, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run flow/drc_windows.py on bad window sets and floorplans.")
    parser.add_argument("--keep", action="store_true", help="keep the inputs and the picture of the good floorplan")
    keep = parser.parse_args().keep
    base = tempfile.mkdtemp(prefix="drc_windows_bad_")
    folders = {name: os.path.join(base, name) for name in ("good", "other", "empty", "boundary", "twice")}
    for folder in folders.values():
        os.makedirs(folder)
    window(os.path.join(folders["good"], "window0.gds"), 0, 0)
    window(os.path.join(folders["good"], "window1.gds"), 3, 1)
    window(os.path.join(folders["other"], "window0.gds"), 3, 1)
    window(os.path.join(folders["other"], "window1.gds"), 2, 0)
    window(os.path.join(folders["boundary"], "window0.gds"), 0, 0, boundary_only=True)
    window(os.path.join(folders["twice"], "window0.gds"), 1, 1)
    window(os.path.join(folders["twice"], "window1.gds"), 1, 1)

    # Write the floorplans and macro views
    layouts = {name: os.path.join(base, name + ".def") for name in ("floorplan", "no_macros", "no_rows", "unplaced")}
    write_def(layouts["floorplan"])
    write_def(layouts["no_macros"], macros=False)
    write_def(layouts["no_rows"], rows=False)
    write_def(layouts["unplaced"], placed=False)
    lef, other_lef = os.path.join(base, "fakeram_8x8.lef"), os.path.join(base, "fakeram_4x4.lef")
    write_lef(lef, "fakeram_8x8")
    write_lef(other_lef, "fakeram_4x4")
    picture = os.path.join(base, "drc_windows.png")
    draws = [folders["good"], folders["other"]]

    def mapped(layout, lefs=(lef,)):
        return ["--def", layout, "--lef"] + list(lefs) + ["--picture", picture]

    cases = [
        ("two draws", [folders["good"], folders["other"]], 2, 0, "3 of 8 windows"),
        ("a folder without windows", [folders["good"], folders["empty"]], None, 2, "no window GDS in"),
        ("a window with only the die boundary", [folders["boundary"]], None, 2, "holds no shape but the die boundary"),
        ("two files of one window", [folders["twice"]], None, 2, "2 files give 1 distinct windows"),
        ("fewer windows than the run's note", [folders["good"]], 3, 2, "expected 3"),
        ("a picture without a DEF", draws, 2, 2, "--picture needs --def", ["--picture", picture]),
        ("a DEF without macros", draws, 2, 2, "no fakeram_* macro in the COMPONENTS", mapped(layouts["no_macros"])),
        ("a DEF without rows", draws, 2, 2, "no ROW in", mapped(layouts["no_rows"])),
        ("a macro without its LEF", draws, 2, 2, "(fakeram_8x8) has no LEF among --lef", mapped(layouts["floorplan"], [other_lef])),
        ("an unplaced macro", draws, 2, 2, "(fakeram_8x8) is not placed", mapped(layouts["unplaced"])),
        ("the picture of two draws", draws, 2, 0, "unchecked 5 of 8 windows, 1 over macros, 2 over cell rows, "
         "1 in channels and keep-outs, 1 in the die margin", mapped(layouts["floorplan"])),
    ]
    failed = 0
    for name, inputs, expect, status, message, *options in cases:
        code, output = run(inputs, expect, *options)
        if code == status and message in output:
            print("drc_windows_bad: %s: exit %d, %s" % (name, code, [line for line in output.splitlines() if message in line][0]))
        else:
            failed += 1
            print("drc_windows_bad: %s: expected exit %d with '%s', got exit %d:\n%s" % (name, status, message, code, output))
    if not os.path.isfile(picture):
        failed += 1
        print("drc_windows_bad: the good floorplan left no picture")
    print("drc_windows_bad: %d passed, %d failed" % (len(cases) - failed, failed))
    if failed or keep:
        print("drc_windows_bad: inputs kept in %s" % base)
        return 1 if failed else 0
    shutil.rmtree(base)
    return 0


if __name__ == "__main__":
    sys.exit(main())
