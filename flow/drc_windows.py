#!/usr/bin/env python3
"""Sign-off DRC windows over the die"""

import argparse
import glob
import math
import os
import re
import statistics
import sys

try:
    import klayout.db as db
except ImportError:
    print("drc windows: FAIL the klayout Python module is not installed", flush=True)
    sys.exit(2)

PITCH = 10.0
BOUNDARY_LAYER = 235

# Floorplan areas, in the order that breaks a tie
AREAS = (
    ("macros", "over macros"),
    ("rows", "over cell rows"),
    ("channels", "in channels and keep-outs"),
    ("margin", "in the die margin"),
)

# Picture colours and sizes in pixels
PICTURE_WIDTH = 1600
ROWS_COLOUR = (196, 208, 228)
MACRO_COLOUR = (150, 150, 150)
CHECKED_COLOUR = (20, 150, 60)
UNCHECKED_COLOUR = (225, 45, 30)
WINDOW_OPACITY = 0.4
GRID_COLOUR = (80, 80, 80)
OUTLINE_COLOUR = (0, 0, 0)
TEXT_SIZE = 12
STRIP_HEIGHT = 24
SWATCH = 12

# Layers of the vector shapes over the raster
GRID = (1001, 0)
OUTLINE = (1002, 0)
LABELS = (1003, 0)


class Failure(Exception):
    pass


def place(path, columns, rows, width, height):
    """Window grid position of one window GDS, and whether only the smallest layer box gave it"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise ValueError("%s has no top cell" % path)
    step_x, step_y = width / columns, height / rows
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append(box)
    if not boxes:
        raise ValueError("%s holds no shape but the die boundary" % path)
    # A layer whose shapes span one window and its margin gives the window's centre
    xs = [(box.left + box.right) / 2 for box in boxes if step_x - 0.5 < box.width() < step_x + 2.5]
    ys = [(box.bottom + box.top) / 2 for box in boxes if step_y - 0.5 < box.height() < step_y + 2.5]
    rough = not xs or not ys
    if not xs:
        box = min(boxes, key=lambda box: box.width())
        xs = [(box.left + box.right) / 2]
    if not ys:
        box = min(boxes, key=lambda box: box.height())
        ys = [(box.bottom + box.top) / 2]
    column = int(statistics.median(xs) / step_x)
    row = int(statistics.median(ys) / step_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError("%s lies outside the die at window (%d, %d)" % (path, column, row))
    return (column, row), rough


def read_def(path):
    """Units, die, rows and fakeram macros of a DEF, read up to the end of its components"""
    design = {"name": "", "scale": 0.0, "die": None, "rows": [], "macros": []}
    section = ""
    pending = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "END" and not pending.strip():
                if words[1:2] == ["COMPONENTS"]:
                    break
                section = ""
                continue
            pending += line
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                words = statement.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["scale"] = float(words[-1])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", statement)]
                    xs, ys = points[0::2], points[1::2]
                    design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    match = re.fullmatch(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*", statement)
                    if not match:
                        raise Failure("unparsed row in %s: %s" % (path, " ".join(words)))
                    design["rows"].append(tuple(int(value) for value in match.groups()))
                elif words[0] == "-" and section == "COMPONENTS" and len(words) > 2 and words[2].startswith("fakeram_"):
                    match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
                    if not match:
                        raise Failure("macro %s (%s) is not placed in %s" % (words[1], words[2], path))
                    design["macros"].append((words[1], words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
                elif words[0] != "-":
                    section = words[0]
    if not design["scale"] or design["die"] is None:
        raise Failure("no UNITS or DIEAREA in %s" % path)
    if not design["rows"]:
        raise Failure("no ROW in %s, so the cell rows are not known" % path)
    if not design["macros"]:
        raise Failure("no fakeram_* macro in the COMPONENTS of %s" % path)
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if not size:
                raise Failure("macro %s in %s has no SIZE" % (match.group(1), path))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def floorplan(design, sizes):
    """Regions in DEF units of the macros, the cell rows outside them and the core"""
    scale = design["scale"]
    macros = db.Region()
    for name, master, x, y, orient in design["macros"]:
        if master not in sizes:
            raise Failure("macro %s (%s) has no LEF among --lef" % (name, master))
        width, height = (round(size * scale) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.insert(db.Box(x, y, x + width, y + height))
    macros.merge()

    # Take the row height from the closest pair of rows, since the DEF does not give the site
    heights = sorted({y for x, y, count, step in design["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise Failure("every row of the DEF lies at one height, so the row height is not known")
    height = min(steps)
    rows = db.Region()
    for x, y, count, step in design["rows"]:
        rows.insert(db.Box(x, y, x + count * step, y + height))
    rows = (rows - macros).merged()
    core = (rows + macros).bbox()
    return {"macros": macros, "rows": rows, "core": db.Region(core)}, height


def classify(window, regions):
    """The floorplan area that covers most of a window"""
    area = db.Region(window)
    covered = {name: (regions[name] & area).area() for name in ("macros", "rows", "core")}
    share = {
        "macros": covered["macros"],
        "rows": covered["rows"],
        "channels": covered["core"] - covered["macros"] - covered["rows"],
        "margin": window.area() - covered["core"],
    }
    return max((name for name, words in AREAS), key=lambda name: share[name])


def blend(colour, opacity, base=(255, 255, 255)):
    return tuple(round(under * (1 - opacity) + over * opacity) for under, over in zip(base, colour))


def label(string, x, y):
    shape = db.Text(string, db.Trans(db.Vector(x, y)))
    shape.halign = db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    return shape


def draw(path, die, scale, regions, windows, checked, title):
    import numpy
    import klayout.lay as lay

    pixel = math.ceil(die.width() / PICTURE_WIDTH)
    columns = math.ceil(die.width() / pixel)
    lines = math.ceil(die.height() / pixel)

    # Paint the rows, macros and window tints
    image = numpy.full((lines, columns, 3), 255.0)
    layers = [
        (regions["rows"], ROWS_COLOUR, 1.0),
        (regions["macros"], MACRO_COLOUR, 1.0),
        (db.Region([box for key, box in windows.items() if key in checked]), CHECKED_COLOUR, WINDOW_OPACITY),
        (db.Region([box for key, box in windows.items() if key not in checked]), UNCHECKED_COLOUR, WINDOW_OPACITY),
    ]
    step = db.Vector(pixel, pixel)
    for region, colour, opacity in layers:
        area = numpy.array(region.merged().rasterize(die.p1, step, step, columns, lines)) / float(pixel) ** 2
        alpha = numpy.clip(area * opacity, 0.0, 1.0)[:, :, None]
        image *= 1.0 - alpha
        image += alpha * numpy.array(colour, dtype=float)

    # Add the legend strip below the die and the title strip above it
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("drc_windows")
    labels = top.shapes(layout.layer(*LABELS))
    legend = numpy.full((STRIP_HEIGHT, columns, 3), 255.0)
    entries = [
        ("cell rows", ROWS_COLOUR),
        ("macros", MACRO_COLOUR),
        ("checked window", blend(CHECKED_COLOUR, WINDOW_OPACITY, ROWS_COLOUR)),
        ("unchecked window", blend(UNCHECKED_COLOUR, WINDOW_OPACITY, ROWS_COLOUR)),
    ]
    left = columns // 8
    bottom = (STRIP_HEIGHT - SWATCH) // 2
    for name, colour in entries:
        legend[bottom:bottom + SWATCH, left:left + SWATCH] = colour
        labels.insert(label(name, die.left + (left + SWATCH + 6) * pixel, die.bottom - STRIP_HEIGHT // 2 * pixel))
        left += columns // 5
    strip = numpy.full((STRIP_HEIGHT, columns, 3), 255.0)
    labels.insert(label(title, die.left + 4 * pixel, die.bottom + (lines + STRIP_HEIGHT // 2) * pixel))
    image = numpy.concatenate([legend, image, strip])

    # Outline the die, the macros and every window
    outline = top.shapes(layout.layer(*OUTLINE))
    outline.insert(die)
    for polygon in regions["macros"].each():
        outline.insert(polygon)
    grid = top.shapes(layout.layer(*GRID))
    for box in windows.values():
        grid.insert(box)

    # Set up the view
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "%g" % (TEXT_SIZE * pixel / scale))
    view.clear_layers()

    # Give the labels a white frame, which hides the dot at each text origin
    for (layer, datatype), colour in ((GRID, GRID_COLOUR), (OUTLINE, OUTLINE_COLOUR), (LABELS, (255, 255, 255))):
        node = lay.LayerProperties()
        node.source = "%d/%d@%d" % (layer, datatype, index + 1)
        node.fill_color = node.frame_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        node.dither_pattern = 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    # Save the raster at its own size
    height = image.shape[0]
    trans = db.DCplxTrans(pixel / scale, 0, False, db.DVector(die.left / scale, (die.bottom - STRIP_HEIGHT * pixel) / scale))
    picture = lay.Image(columns, height, trans, *(image[:, :, channel].ravel().tolist() for channel in range(3)))
    picture.min_value = 0.0
    picture.max_value = 255.0
    view.insert_image(picture)
    view.resize(columns, height)
    view.zoom_box(picture.box())
    view.save_image(path, columns, height)
    if not os.path.isfile(path):
        raise Failure("no picture was written to %s" % path)
    return columns, height


def map_windows(args, union, columns, rows):
    """Split the windows by floorplan area and draw them if asked"""
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            raise Failure("missing %s" % path)
    design = read_def(args.def_file)
    scale = design["scale"]
    die = design["die"]
    width, height = args.die
    if die.left != 0 or die.bottom != 0 or abs(die.width() / scale - width) > 0.005 or abs(die.height() / scale - height) > 0.005:
        raise Failure("the die of %s is %g x %g um at (%g, %g), not the %g x %g um that --die gives"
                      % (args.def_file, die.width() / scale, die.height() / scale, die.left / scale, die.bottom / scale, width, height))
    regions, row_height = floorplan(design, lef_sizes(args.lef))
    core = regions["core"].bbox()
    print("drc windows: %s has %d macros and %d rows of %g um, core (%g, %g) to (%g, %g) um"
          % (args.def_file, len(design["macros"]), len(design["rows"]), row_height / scale,
             core.left / scale, core.bottom / scale, core.right / scale, core.top / scale), flush=True)

    # Class every window by the area it mostly covers
    step_x, step_y = die.width() / columns, die.height() / rows
    windows = {}
    split = {True: {name: 0 for name, words in AREAS}, False: {name: 0 for name, words in AREAS}}
    for column in range(columns):
        for row in range(rows):
            box = db.Box(round(column * step_x), round(row * step_y), round((column + 1) * step_x), round((row + 1) * step_y))
            windows[(column, row)] = box
            split[(column, row) in union][classify(box, regions)] += 1
    for state, word in ((False, "unchecked"), (True, "checked")):
        print("drc windows: %s %d of %d windows, %s" % (word, sum(split[state].values()), len(windows),
              ", ".join("%d %s" % (split[state][name], words) for name, words in AREAS)), flush=True)

    if args.picture:
        title = "%s (%s): %d of %d windows checked in %d runs" % (
            design["name"], args.def_file, len(union), len(windows), len(args.folders))
        size = draw(args.picture, die, scale, regions, windows, union, title)
        print("drc windows: wrote %s, %d x %d px" % ((args.picture,) + size), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Count the windows that sign-off DRC runs checked, and map them on the floorplan.")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--expect", type=int, help="windows that each run must have checked, as the run's note gives")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the layout, to split the windows by floorplan area")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros in the DEF")
    parser.add_argument("--picture", metavar="PNG", help="draw the windows over the floorplan (needs --def)")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs on one layout")
    args = parser.parse_args()
    if args.picture and not args.def_file:
        print("drc windows: FAIL --picture needs --def, the DEF of the layout", flush=True)
        return 2
    width, height = args.die
    columns, rows = int(-(-width // PITCH)), int(-(-height // PITCH))
    union = set()
    failed = False
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print("drc windows: FAIL no window GDS in %s" % folder, flush=True)
            failed = True
            continue
        seen = set()
        rough = 0
        try:
            for path in files:
                key, guessed = place(path, columns, rows, width, height)
                seen.add(key)
                rough += guessed
        except (OSError, RuntimeError, ValueError) as error:
            print("drc windows: FAIL %s" % error, flush=True)
            failed = True
            continue
        new = len(seen - union)
        union |= seen
        print("drc windows: %s: %d files, %d distinct windows, %d not in the folders before, %d placed from one layer box"
              % (folder, len(files), len(seen), new, rough), flush=True)
        if len(seen) != len(files) or (args.expect and len(seen) != args.expect):
            print("drc windows: FAIL %s: %d files give %d distinct windows%s"
                  % (folder, len(files), len(seen), ", expected %d" % args.expect if args.expect else ""), flush=True)
            failed = True
    print("drc windows: %d of %d windows (%d x %d of %g um) checked in %d runs"
          % (len(union), columns * rows, columns, rows, PITCH, len(args.folders)), flush=True)
    if not args.def_file:
        return 2 if failed else 0

    # Leave out the split and picture when a folder failed, since its windows are not known
    if failed:
        print("drc windows: FAIL no split or picture, since a folder above failed", flush=True)
        return 2
    try:
        map_windows(args, union, columns, rows)
    except (OSError, RuntimeError, ValueError, Failure) as error:
        print("drc windows: FAIL %s" % error, flush=True)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
