#!/usr/bin/env python3
"""Bad inputs for flow/drc_windows.py, written as small window GDS files; run it with KLayout's Python"""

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


def run(folders, expect=None):
    command = [sys.executable, os.path.join(ROOT, "flow", "drc_windows.py"), "--die", str(WIDTH), str(HEIGHT)]
    if expect:
        command += ["--expect", str(expect)]
    result = subprocess.run(command + folders, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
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
    cases = [
        ("two draws", [folders["good"], folders["other"]], 2, 0, "3 of 8 windows"),
        ("a folder without windows", [folders["good"], folders["empty"]], None, 2, "no window GDS in"),
        ("a window with only the die boundary", [folders["boundary"]], None, 2, "holds no shape but the die boundary"),
        ("two files of one window", [folders["twice"]], None, 2, "2 files give 1 distinct windows"),
        ("fewer windows than the run's note", [folders["good"]], 3, 2, "expected 3"),
    ]
    failed = 0
    for name, inputs, expect, status, message in cases:
        code, output = run(inputs, expect)
        if code == status and message in output:
            print("drc_windows_bad: %s: exit %d, %s" % (name, code, [line for line in output.splitlines() if message in line][0]))
        else:
            failed += 1
            print("drc_windows_bad: %s: expected exit %d with '%s', got exit %d:\n%s" % (name, status, message, code, output))
    print("drc_windows_bad: %d passed, %d failed" % (len(cases) - failed, failed))
    if failed:
        print("drc_windows_bad: inputs kept in %s" % base)
        return 1
    shutil.rmtree(base)
    return 0


if __name__ == "__main__":
    sys.exit(main())
