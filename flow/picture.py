#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to PNG files of given widths.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", nargs="+", required=True, help="FILE:WIDTH pairs")
    args = parser.parse_args()
    for path in (args.gds, args.lyp):
        if not os.path.isfile(path):
            print("picture: missing %s" % path, flush=True)
            return 2

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    for entry in args.out:
        path, width = entry.rsplit(":", 1)
        width = int(width)
        height = max(1, round(width * box.height() / box.width()))
        view.resize(width, height)
        view.zoom_box(box)
        view.save_image(path, width, height)
        print("picture: wrote %s, %d x %d px, %d kB" % (path, width, height, os.path.getsize(path) // 1024), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
