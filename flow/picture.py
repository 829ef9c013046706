#!/usr/bin/env python3
"""Layout pictures"""

import argparse
import math
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

# Standard cells by the start of the master name
FILL_CELLS = ("DECAP", "FILLER", "TAPCELL")
REGISTERS = ("DFF", "SDF", "DHL", "DLL")

# Raster colours and opacities, painted in this order
CORE = (246, 246, 246)
LOGIC = (110, 110, 110)
REGISTER = (50, 80, 160)
MACRO = (185, 185, 185)
WIRES = {
    "M2": ((70, 130, 230), 0.25),
    "M3": ((40, 170, 200), 0.25),
    "M4": ((50, 160, 60), 0.35),
    "M5": ((150, 190, 20), 0.35),
    "M6": ((215, 50, 50), 0.45),
    "M7": ((240, 140, 20), 0.5),
}

# A wire shows at full strength once two thirds of the tracks under a pixel are taken
FULL_USE = 1.5

# Cells under the clock tree are faded
CLOCK_BACKGROUND = 0.45

# Vector layers over the raster
OUTLINE = (1001, 0)
LABELS = (1002, 0)
CLOCK = (1003, 0)
TRUNK = (1004, 0)
CLOCK_COLOUR = (255, 140, 0)
TRUNK_COLOUR = (208, 0, 0)

# Sizes in pixels
TEXT_SIZE = 11
LEGEND_HEIGHT = 20
SWATCH = 10

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {"scale": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()
    design["die"] = db.Box(*(int(value) for value in corners))

    # Rows
    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    # Track pitch per layer and direction, where track sets of one step with different offsets share the pitch
    offsets = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        direction, start, step, layer = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        offsets.setdefault((layer, direction, step), set()).add(start % step)
    design["pitch"] = {(layer, direction): step / len(starts) for (layer, direction, step), starts in offsets.items()}

    # Placed components
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    design["places"] = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        design["places"][match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))

    # Routed wires of the signal and clock nets, the power grid left out
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    design["wires"] = {}
    design["clock"] = {}
    for statement in nets.split(";"):
        if "ROUTED" not in statement:
            continue
        wires = routed_wires(statement)
        for layer, points in wires:
            design["wires"].setdefault(layer, []).append(points)
        if "+ USE CLOCK" in statement:
            design["clock"][statement.split()[1]] = [points for layer, points in wires]
    return design


def routed_wires(statement):
    """Layer and centre line of each wire of a net, as points in DEF units."""
    wires = []
    for part in re.split(r"\+\s*ROUTED\b|\bNEW\b", statement)[1:]:
        points = []
        for x, y in POINT.findall(part):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        if len(points) > 1:
            wires.append((part.split(None, 1)[0], points))
    return wires


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def placed_box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width), y + round(height))


def macro_label(name):
    label = re.search(r"g_slice\\?\[(\d+)\\?\]\.u_slice\.u_sram_([ab])|u_sram_(s\d)", name)
    if not label:
        return None
    return (label.group(2).upper() + label.group(1)) if label.group(1) else label.group(3).upper()


def build_regions(design, gds, macro_sizes):
    """Regions in DEF units of the core, logic, registers, macros and the wires of each layer."""
    scale = design["scale"]
    regions = {name: db.Region() for name in ("core", "logic", "registers", "macros")}
    for x, y, end in design["rows"]:
        regions["core"].insert(db.Box(x, y, end, y + 270))

    # Outline cells by their GDS masters and macros by their abstracts, leaving out fill
    cell_sizes = {}
    for name, (master, x, y, orient) in design["places"].items():
        if master in macro_sizes:
            width, height = macro_sizes[master]
            regions["macros"].insert(placed_box(x, y, orient, width * scale, height * scale))
            continue
        if master.startswith(FILL_CELLS):
            continue
        if master not in cell_sizes:
            cell = gds.cell(master)
            if cell is None:
                raise SystemExit("picture: cell %s of %s is not in the GDS" % (master, name))
            cell_sizes[master] = (cell.dbbox().width() * scale, cell.dbbox().height() * scale)
        group = "registers" if master.startswith(REGISTERS) else "logic"
        regions[group].insert(placed_box(x, y, orient, *cell_sizes[master]))

    # Draw wires one track pitch wide, so that a covered pixel means every track is taken
    for layer in WIRES:
        region = db.Region()
        half_x = design["pitch"][(layer, "X")] / 2
        half_y = design["pitch"][(layer, "Y")] / 2
        for points in design["wires"].get(layer, []):
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if y1 == y2:
                    region.insert(db.Box(min(x1, x2), round(y1 - half_y), max(x1, x2), round(y1 + half_y)))
                else:
                    region.insert(db.Box(round(x1 - half_x), min(y1, y2), round(x1 + half_x), max(y1, y2)))
        regions[layer] = region
    return regions


def coverage(region, origin, pixel, columns, lines):
    area = region.merged().rasterize(origin, db.Vector(pixel, pixel), db.Vector(pixel, pixel), columns, lines)
    return numpy.array(area) / float(pixel) ** 2


def paint(image, covered, colour, opacity=1.0):
    alpha = numpy.clip(covered * opacity, 0.0, 1.0)[:, :, None]
    image *= 1.0 - alpha
    image += alpha * numpy.array(colour, dtype=float)


def blend(colour, opacity):
    return tuple(round(255 * (1 - opacity) + channel * opacity) for channel in colour)


def render(regions, die, width, routed):
    """Raster of the die over a legend strip, rows from the bottom, and its pixel size in DEF units."""
    pixel = math.ceil(die.width() / width)
    lines = math.ceil(die.height() / pixel)
    image = numpy.full((lines, width, 3), 255.0)
    cells = 1.0 if routed else CLOCK_BACKGROUND
    paint(image, coverage(regions["core"], die.p1, pixel, width, lines), CORE)
    paint(image, coverage(regions["logic"], die.p1, pixel, width, lines), LOGIC, cells)
    paint(image, coverage(regions["registers"], die.p1, pixel, width, lines), REGISTER, cells)
    paint(image, coverage(regions["macros"], die.p1, pixel, width, lines), MACRO)
    if routed:
        for layer, (colour, opacity) in WIRES.items():
            paint(image, coverage(regions[layer], die.p1, pixel, width, lines) * FULL_USE, colour, opacity)
    return image, pixel


def text(string, point, halign):
    shape = db.Text(string, db.Trans(point - db.Point()))
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    return shape


def add_legend(image, entries, texts, pixel, die):
    """Swatches under the die with their names as texts, the spare width shared out between them."""
    strip = numpy.full((LEGEND_HEIGHT, image.shape[1], 3), 255.0)
    widths = [SWATCH + 4 + math.ceil(len(name) * 0.6 * TEXT_SIZE) for name, colour in entries]
    gap = (image.shape[1] - sum(widths)) // len(entries)
    bottom = (LEGEND_HEIGHT - SWATCH) // 2
    left = gap // 2
    texts.clear()
    for (name, colour), width in zip(entries, widths):
        strip[bottom:bottom + SWATCH, left:left + SWATCH] = colour
        where = db.Point(die.left + (left + SWATCH + 4) * pixel, die.bottom - (LEGEND_HEIGHT // 2) * pixel)
        texts.insert(text(name, where, db.HAlign.HAlignLeft))
        left += width + gap
    return numpy.concatenate([strip, image])


def main():
    parser = argparse.ArgumentParser(description="Draw the routed layout and the clock tree from the DEF to PNG files.")
    parser.add_argument("--gds", required=True, help="merged GDS, read for the outlines of the standard cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--out", nargs="+", required=True, help="FILE:WIDTH pairs of the routed layout")
    parser.add_argument("--clock-out", help="FILE:WIDTH of the clock tree (default clock_tree.png:1600 beside the first --out)")
    args = parser.parse_args()
    for path in [args.gds, args.def_file] + args.macro_lef:
        if not os.path.isfile(path):
            print("picture: missing %s" % path, flush=True)
            return 2
    clock_out = args.clock_out or os.path.join(os.path.dirname(args.out[0].rsplit(":", 1)[0]), "clock_tree.png:1600")

    # Read the layout
    design = read_def(args.def_file)
    scale = design["scale"]
    die = design["die"]
    print("picture: %d rows, %d components, %d clock nets, wires %s from %s" % (
        len(design["rows"]), len(design["places"]), len(design["clock"]),
        " ".join("%s %d" % (layer, len(design["wires"].get(layer, []))) for layer in WIRES), args.def_file), flush=True)
    gds = db.Layout()
    gds.read(args.gds)
    macro_sizes = lef_sizes(args.macro_lef)
    regions = build_regions(design, gds, macro_sizes)
    del gds
    if regions["macros"].is_empty() or regions["logic"].is_empty() or regions["M2"].is_empty():
        print("picture: no macros, cells or wires found", flush=True)
        return 1

    # Draw the die, macro outlines and labels, and the clock tree as shapes over the raster
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("ltm")
    outline = top.shapes(layout.layer(*OUTLINE))
    labels = top.shapes(layout.layer(*LABELS))
    legend_cell = layout.create_cell("legend")
    top.insert(db.CellInstArray(legend_cell.cell_index(), db.Trans()))
    legend = legend_cell.shapes(layout.layer(*LABELS))
    outline.insert(die)
    for name, (master, x, y, orient) in design["places"].items():
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        box = placed_box(x, y, orient, width * scale, height * scale)
        outline.insert(box)
        label = macro_label(name)
        if label:
            labels.insert(text(label, box.center(), db.HAlign.HAlignCenter))
    for name, wires in design["clock"].items():
        trunk = name.startswith("clock_trunk")
        shapes = top.shapes(layout.layer(*(TRUNK if trunk else CLOCK)))
        for points in wires:
            shapes.insert(db.Path([db.Point(x, y) for x, y in points], round((1.6 if trunk else 0.2) * scale)))

    # Set up one view for every picture
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-flag", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.clear_layers()

    # Give the labels a white frame, which hides the dot drawn at each text origin
    shown = ((OUTLINE, (32, 32, 32), False), (LABELS, (255, 255, 255), False),
             (CLOCK, CLOCK_COLOUR, True), (TRUNK, TRUNK_COLOUR, True))
    for (layer, datatype), colour, filled in shown:
        node = lay.LayerProperties()
        node.source = "%d/%d@%d" % (layer, datatype, index + 1)
        node.fill_color = node.frame_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        node.dither_pattern = 0 if filled else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    routed_legend = [("logic", LOGIC), ("registers", REGISTER), ("macros", MACRO)] + [
        (layer, blend(colour, opacity)) for layer, (colour, opacity) in WIRES.items()]
    clock_legend = [("logic", blend(LOGIC, CLOCK_BACKGROUND)), ("registers", blend(REGISTER, CLOCK_BACKGROUND)),
                    ("macros", MACRO), ("clock nets", CLOCK_COLOUR), ("clock trunk", TRUNK_COLOUR)]
    for entry, routed in [(entry, True) for entry in args.out] + [(clock_out, False)]:
        path, width = entry.rsplit(":", 1)
        width = int(width)

        # Render the raster and legend, then show only this picture's layers
        image, pixel = render(regions, die, width, routed)
        image = add_legend(image, routed_legend if routed else clock_legend, legend, pixel, die)
        lines = image.shape[0]
        trans = db.DCplxTrans(pixel / scale, 0, False, db.DVector(die.left / scale, die.bottom / scale - LEGEND_HEIGHT * pixel / scale))
        picture = lay.Image(width, lines, trans, *(image[:, :, channel].ravel().tolist() for channel in range(3)))
        picture.min_value = 0.0
        picture.max_value = 255.0
        view.clear_images()
        view.insert_image(picture)
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current().dup()
            node.visible = not routed or (node.source_layer, node.source_datatype) in (OUTLINE, LABELS)
            view.set_layer_properties(iterator, node)
            iterator.next()

        # Save at the raster size
        view.set_config("default-text-size", "%g" % (TEXT_SIZE * pixel / scale))
        view.resize(width, lines)
        view.zoom_box(picture.box())
        view.save_image(path, width, lines)
        print("picture: wrote %s, %d x %d px, %d kB" % (path, width, lines, os.path.getsize(path) // 1024), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
