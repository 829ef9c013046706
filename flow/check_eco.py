#!/usr/bin/env python3
# ECO against the frozen layout

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """Return the outline, pins, components and special-net lines of a DEF."""
    design = {"die": None, "pins": {}, "components": {}, "special": []}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    design["die"] = stripped
                match = re.match(r"(PINS|COMPONENTS|SPECIALNETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                design["special"].append(stripped)
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                raise SystemExit(f"check_eco: {path}: unread {section} statement: {' '.join(words)[:80]}")
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if not placed:
                    raise SystemExit(f"check_eco: {path}: component {words[1]} is not placed")
                design["components"][words[1]] = (words[2], placed.group(2), placed.group(3), placed.group(4),
                                                  placed.group(1))
            else:
                design["pins"][words[1]] = " ".join(words[2:])
    for key in ("die",):
        if design[key] is None:
            raise SystemExit(f"check_eco: {path}: no DIEAREA")
    if not design["components"] or not design["special"]:
        raise SystemExit(f"check_eco: {path}: no COMPONENTS or SPECIALNETS section")
    return design


def netlist_cells(path):
    cells = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if not cells:
        raise SystemExit(f"check_eco: {path}: no cell instance read")
    return cells


def gds_cells(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"check_eco: {path}: no top cell {top}")
    used = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + 1
    if not used:
        raise SystemExit(f"check_eco: {path}: the top cell has no instance")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="routed DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ltm")
    parser.add_argument("--macros", default="fakeram_")
    parser.add_argument("--withdrawn", required=True)
    parser.add_argument("--max-changed-pct", type=float, default=5.0)
    args = parser.parse_args()

    failures = []
    print(f"check_eco: reading {args.frozen} and {args.eco}", flush=True)
    frozen = read_def(args.frozen)
    eco = read_def(args.eco)

    # Outline, pins, macros and power grid as frozen
    if frozen["die"] != eco["die"]:
        failures.append(f"outline changed: {frozen['die']} -> {eco['die']}")
    moved_pins = [name for name in frozen["pins"] if eco["pins"].get(name) != frozen["pins"][name]]
    moved_pins += [name for name in eco["pins"] if name not in frozen["pins"]]
    print(f"check_eco: {len(frozen['pins'])} pins, {len(moved_pins)} changed")
    if moved_pins:
        failures.append(f"{len(moved_pins)} pins changed, such as {moved_pins[0]}")
    macros = {name: place for name, place in frozen["components"].items() if place[0].startswith(args.macros)}
    moved_macros = [name for name, place in macros.items() if eco["components"].get(name) != place]
    moved_macros += [name for name, place in eco["components"].items()
                     if place[0].startswith(args.macros) and name not in macros]
    print(f"check_eco: {len(macros)} macros, {len(moved_macros)} moved, removed or added")
    if not macros:
        failures.append("no macro found in the frozen layout")
    if moved_macros:
        failures.append(f"{len(moved_macros)} macros moved, such as {moved_macros[0]}")
    if frozen["special"] != eco["special"]:
        changed = sum(1 for a, b in zip(frozen["special"], eco["special"]) if a != b)
        changed += abs(len(frozen["special"]) - len(eco["special"]))
        failures.append(f"power grid changed: {changed} of {len(frozen['special'])} special-net lines differ")
    print(f"check_eco: power grid {len(frozen['special'])} special-net lines, "
          f"{'the same' if frozen['special'] == eco['special'] else 'changed'}")

    # Instances added, removed, resized or moved
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    logic = dict(counts)
    for name in set(frozen["components"]) | set(eco["components"]):
        before = frozen["components"].get(name)
        after = eco["components"].get(name)
        if before == after:
            continue
        if before is None:
            kind = "added"
        elif after is None:
            kind = "removed"
        elif before[0] != after[0]:
            kind = "resized"
        else:
            kind = "moved"
        counts[kind] += 1
        if not PHYSICAL.match((after or before)[0]):
            logic[kind] += 1
    total = sum(counts.values())
    logic_total = sum(logic.values())
    instances = len(frozen["components"])
    logic_instances = sum(1 for place in frozen["components"].values() if not PHYSICAL.match(place[0]))
    share = 100.0 * total / instances
    print(f"check_eco: {total} of {instances} instances changed ({share:.2f}%, at most {args.max_changed_pct}%): "
          + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    print(f"check_eco: without fill, decap and tap cells, {logic_total} of {logic_instances} changed "
          f"({100.0 * logic_total / logic_instances:.2f}%): " + ", ".join(f"{count} {kind}" for kind, count in logic.items()))
    if share > args.max_changed_pct:
        failures.append(f"{share:.2f}% of instances changed")

    # No withdrawn cell in the netlist or the GDS
    withdrawn = set(open(args.withdrawn).read().split())
    if not withdrawn:
        failures.append(f"{args.withdrawn} lists no withdrawn cell")
    in_def = sum(1 for place in eco["components"].values() if place[0] in withdrawn)
    in_netlist = sum(count for name, count in netlist_cells(args.netlist).items() if name in withdrawn)
    in_gds = sum(count for name, count in gds_cells(args.gds, args.top).items() if name in withdrawn)
    print(f"check_eco: withdrawn cells: {in_def} in the DEF, {in_netlist} in the netlist, {in_gds} in the GDS")
    if in_def or in_netlist or in_gds:
        failures.append(f"withdrawn cells left: {in_def} in the DEF, {in_netlist} in the netlist, {in_gds} in the GDS")

    for failure in failures:
        print(f"FAIL check_eco: {failure}")
    if failures:
        return 1
    print("PASS check_eco: outline, pins, macros and power grid as frozen; changes within the bound; no withdrawn cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
