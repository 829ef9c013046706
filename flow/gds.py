#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="", help="pattern of cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, naming every LEF by its full path
    # The technology file's LEF paths count from the DEF's folder, and a missing one only drops the vias with a warning.
    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            print("gds: missing %s" % path, flush=True)
            return 2
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print("gds: reading %s" % args.def_file, flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print("gds: %s has no cell %s" % (args.def_file, args.top), flush=True)
        return 2

    # Empty the abstracts of cells and macros, then fill them from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        print("gds: merging %s" % path, flush=True)
        layout.read(path)

    # Check that every placed cell has a layout
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not name.startswith("VIA"))
    allowed = re.compile(args.empty) if args.empty else None
    missing = [name for name in empty if not (allowed and allowed.match(name))]
    for name in empty:
        print("gds: %s has no layout%s" % (name, "" if name in missing else ", kept as the platform gives it"), flush=True)
    if missing:
        print("gds: %d cells without a layout" % len(missing), flush=True)
        return 1

    # Write the top cell and all below it
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output.write(args.out)
    print("gds: wrote %s with %d instances in %d cell kinds" % (args.out, top.child_instances(), len(used)), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
