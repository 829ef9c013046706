#!/usr/bin/env python3
"""Layout picture"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn from the GDS: cell outlines and the threshold markers; the wiring layers are too dense at this scale
SHOWN = {(100, 0), (97, 0), (98, 0)}

# Layers of the overlay from the DEF, with their colours
ROWS = (1001, 0)
MACROS = (1002, 0)
CLOCK = (1003, 0)
TRUNK = (1004, 0)
OVERLAY = {ROWS: (0x4060a0, 0), MACROS: (0x808080, 1), CLOCK: (0xff9900, 1), TRUNK: (0xe00000, 1)}


def read_def(path):
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    clock_nets = {}
    for statement in nets.split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        name = statement.split()[1]
        clock_nets[name] = routed_segments(statement)
    return scale, rows, places, clock_nets


def routed_segments(statement):
    """Centre lines of a net's wires, as lists of points in DEF units."""
    segments = []
    for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if len(points) > 1:
            segments.append(points)
    return segments


def add_overlay(layout, top, def_path, macro_sizes):
    scale, rows, places, clock_nets = read_def(def_path)
    to_dbu = layout.dbu * scale
    layers = {key: layout.layer(*key) for key in OVERLAY}

    # Outline of the rows, merged
    region = db.Region()
    for x, y, end in rows:
        region.insert(db.Box(round(x / to_dbu), round(y / to_dbu), round(end / to_dbu), round((y + 270) / to_dbu)))
    top.shapes(layers[ROWS]).insert(region.merged())

    # Macro boxes with a short name
    for name, (master, x, y, orient) in places.items():
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / scale, y / scale, x / scale + width, y / scale + height)
        top.shapes(layers[MACROS]).insert(box)
        label = re.search(r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_sram_([ab])|u_sram_(s\d)", name)
        if label:
            text = (label.group(2).upper() + label.group(1)) if label.group(1) else label.group(3).upper()
            top.shapes(layers[MACROS]).insert(db.DText(text, db.DTrans(box.center())))

    # Clock wires, the trunk wider
    for name, segments in clock_nets.items():
        layer = layers[TRUNK] if name.startswith("clock_trunk") else layers[CLOCK]
        width = 1.6 if name.startswith("clock_trunk") else 0.2
        for points in segments:
            path = db.DPath([db.DPoint(x / scale, y / scale) for x, y in points], width)
            top.shapes(layer).insert(path)
    print("picture: %d rows, %d macros, %d clock nets from %s" % (
        len(rows), sum(1 for place in places.values() if place[0] in macro_sizes), len(clock_nets), def_path), flush=True)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to PNG files of given widths, with rows, macros and clock wires from the DEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", nargs="+", required=True, help="FILE:WIDTH pairs")
    args = parser.parse_args()
    for path in [args.gds, args.def_file, args.lyp] + args.macro_lef:
        if not os.path.isfile(path):
            print("picture: missing %s" % path, flush=True)
            return 2

    # Take out the empty SRAM abstracts, which the view would label at the origin, and add the overlay
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    for instance in list(top.each_inst()):
        if instance.cell.is_empty():
            instance.delete()
    add_overlay(layout, top, args.def_file, lef_sizes(args.macro_lef))

    view = lay.LayoutView()
    index = view.show_layout(layout, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-flag", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#000000")

    # Hide every layer but the chosen ones, then add the overlay's own
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        source = (node.source_layer, node.source_datatype)
        node.visible = source in SHOWN
        iterator.next()
    for (layer, datatype), (colour, filled) in OVERLAY.items():
        node = lay.LayerProperties()
        node.source = "%d/%d@%d" % (layer, datatype, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = 2 if (layer, datatype) == ROWS else 1
        view.insert_layer(view.end_layers(), node)

    # Draw the branches of the tree only where a pixel is under half a micron, so that the trunk stays readable
    box = top.dbbox()
    for entry in args.out:
        path, width = entry.rsplit(":", 1)
        width = int(width)
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            if (node.source_layer, node.source_datatype) == CLOCK:
                changed = node.dup()
                changed.visible = box.width() / width < 0.5
                view.set_layer_properties(iterator, changed)
            iterator.next()
        height = max(1, round(width * box.height() / box.width()))
        view.resize(width, height)
        view.zoom_box(box)
        view.save_image(path, width, height)
        print("picture: wrote %s, %d x %d px, %d kB" % (path, width, height, os.path.getsize(path) // 1024), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
