#!/usr/bin/env python3
"""Pin table from a routed DEF"""

import argparse
import re
import sys
import textwrap

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("west", "east", "north", "south", "area")
EDGE_TITLES = {
    "west": "West edge",
    "east": "East edge",
    "north": "North edge",
    "south": "South edge",
    "area": "Area pins",
}


class Unreadable(Exception):
    pass


def points(tokens, start, count):
    """Read count points '( x y )' from tokens[start:], returning them and the index after them"""
    found = []
    index = start
    for _ in range(count):
        if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
            raise Unreadable("expected a point at '%s'" % " ".join(tokens[index:index + 4]))
        found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return found, index


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable("pin statement does not start with '- NAME': %s" % statement[:80])
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable("pin %s: unexpected '%s'" % (pin["name"], tokens[index]))
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index, 2)
            port["shapes"].append((layer, corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise Unreadable("pin %s is placed before it has a shape" % pin["name"])
            (location,), index = points(tokens, index, 1)
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise Unreadable("pin %s: unknown orientation %s" % (pin["name"], orientation))
            port["place"] = (location, orientation)
            index += 1
        else:
            raise Unreadable("pin %s: cannot read '+ %s'" % (pin["name"], keyword))
    if not pin["ports"]:
        raise Unreadable("pin %s has no shape" % pin["name"])
    for port in pin["ports"]:
        if port["place"] is None:
            raise Unreadable("pin %s is not placed" % pin["name"])
        if not port["shapes"]:
            raise Unreadable("pin %s has a port without a shape" % pin["name"])
    return pin


def read_def(path):
    """Read the units, die area and pins of a DEF, stopping after its PINS section"""
    units = None
    die = None
    declared = None
    statements = []
    in_pins = False
    done = False
    text = ""
    try:
        with open(path) as file:
            for line in file:
                stripped = line.strip()
                if not in_pins:
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                    if match:
                        units = int(match.group(1))
                    match = re.match(r"DIEAREA\s+(.*);", stripped)
                    if match:
                        corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
                        if len(corners) < 2:
                            raise Unreadable("%s: cannot read DIEAREA" % path)
                        die = (min(x for x, _ in corners), min(y for _, y in corners),
                               max(x for x, _ in corners), max(y for _, y in corners))
                    match = re.match(r"PINS\s+(\d+)\s*;", stripped)
                    if match:
                        declared = int(match.group(1))
                        in_pins = True
                    continue
                if stripped.startswith("END PINS"):
                    done = True
                    break
                text += " " + stripped
                while ";" in text:
                    statement, text = text.split(";", 1)
                    if statement.strip():
                        statements.append(statement.strip())
    except OSError as error:
        raise Unreadable(str(error))
    except UnicodeDecodeError:
        raise Unreadable("%s is not a text file" % path)
    if units is None or die is None:
        raise Unreadable("%s has no UNITS or DIEAREA line" % path)
    if declared is None:
        raise Unreadable("%s has no PINS section" % path)
    if not done:
        raise Unreadable("%s ends inside its PINS section" % path)
    if text.strip():
        raise Unreadable("%s: unterminated pin statement: %s" % (path, text.strip()[:80]))
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != declared:
        raise Unreadable("%s declares %d pins and holds %d" % (path, declared, len(pins)))
    return units, die, pins


def place_shapes(pin, die, units):
    """Absolute shapes of a pin, each with its edge, in microns"""
    rows = []
    for port in pin["ports"]:
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, corners in port["shapes"]:
            moved = [turn(x, y) for x, y in corners]
            left = origin_x + min(x for x, _ in moved)
            right = origin_x + max(x for x, _ in moved)
            bottom = origin_y + min(y for _, y in moved)
            top = origin_y + max(y for _, y in moved)
            edges = [name for name, touches in (
                ("west", left <= die[0]), ("east", right >= die[2]),
                ("south", bottom <= die[1]), ("north", top >= die[3])) if touches]
            if len(edges) > 1:
                raise Unreadable("pin %s sits on a corner (%s)" % (pin["name"], ", ".join(edges)))
            rows.append({
                "name": pin["name"],
                "direction": pin.get("direction", "").lower(),
                "use": pin.get("use", "SIGNAL").lower(),
                "layer": layer,
                "edge": edges[0] if edges else "area",
                "x": (left + right) / 2 / units,
                "y": (bottom + top) / 2 / units,
                "width": (right - left) / units,
                "height": (top - bottom) / units,
            })
    return rows


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(path, def_path, layout, run, units, die, rows):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    by_edge = {edge: [row for row in rows if row["edge"] == edge] for edge in EDGES}
    for edge in ("west", "east"):
        by_edge[edge].sort(key=lambda row: (row["y"], row["name"]))
    for edge in ("north", "south", "area"):
        by_edge[edge].sort(key=lambda row: (row["x"], row["name"]))
    names = sorted({row["name"] for row in rows})
    supplies = sorted({row["name"] for row in rows if row["use"] in ("power", "ground")})

    title = "Pins of the %s" % layout
    lines = [
        ".. Generated by flow/pin_table.py from %s. Run the tables target again instead of editing it." % def_path,
        "",
        title,
        "=" * len(title),
        "",
        paragraph("This table is generated from the routed DEF %s by flow/pin_table.py. The layout is that of the run "
                  "%s. The die is %.3f um wide and %.3f um high, with its lower left corner at the origin. It has %d pins, "
                  "%d of them supply pins (%s), with %d pin shapes in all."
                  % (def_path, run, width, height, len(names), len(supplies), ", ".join(supplies) if supplies else "none",
                     len(rows))),
        "",
        paragraph("Positions are the centres of the pin shapes in microns. Along the west and east edges the order counts "
                  "from the south, and along the north and south edges and across the area from the west."),
        "",
    ]
    for edge in EDGES:
        section = EDGE_TITLES[edge]
        lines += [section, "-" * len(section), ""]
        edge_rows = by_edge[edge]
        if not edge_rows:
            lines += ["No pin is on the %s." % ("area of the block" if edge == "area" else edge + " edge"), ""]
            continue
        table = []
        for order, row in enumerate(edge_rows, 1):
            table.append([order, row["name"], row["direction"], row["use"], row["layer"],
                          "%.3f" % row["x"], "%.3f" % row["y"], "%.3f x %.3f" % (row["width"], row["height"])])
        lines += simple_table(["Order", "Pin", "Direction", "Use", "Layer", "X (um)", "Y (um)", "Size (um)"], table)
        lines.append("")
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a routed DEF as reStructuredText.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--layout", default="frozen layout", help="name of the layout for the title")
    parser.add_argument("--layout-run", required=True, help="run record of the layout")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    # Read the pins and place their shapes
    print("pin table: reading %s" % args.def_path, flush=True)
    try:
        units, die, pins = read_def(args.def_path)
        rows = [row for pin in pins for row in place_shapes(pin, die, units)]
    except (Unreadable, ValueError, IndexError) as error:
        print("pin table: FAIL cannot read the DEF: %s" % error, flush=True)
        return 2
    counts = ", ".join("%d %s" % (sum(row["edge"] == edge for row in rows), edge) for edge in EDGES)
    print("pin table: %d pins, %d shapes (%s)" % (len(pins), len(rows), counts), flush=True)

    # Write the table
    try:
        write_table(args.out, args.def_path, args.layout, args.layout_run, units, die, rows)
    except OSError as error:
        print("pin table: FAIL cannot write %s: %s" % (args.out, error), flush=True)
        return 2
    print("pin table: wrote %s" % args.out, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
