#!/usr/bin/env python3
"""Cells and registers per unit"""

import argparse
import re
import sys

# Units by instance path, the first match wins, so that the SRAM wrappers and their macros are taken out of the
# units around them. The groups name the copy.
UNITS = [
    ("SRAM wrappers, slices", r"(g_slice\[\d+\])\.u_slice\.(u_sram_[ab])\."),
    ("SRAM wrappers, S0 to S3", r"u_input_pyramid\.(u_sram_s[012])\.|u_level_filter\.(u_sram_s3)\."),
    ("Input", r"u_input\."),
    ("Configuration", r"u_config\."),
    ("Sequencer", r"u_sequencer\."),
    ("Input pyramid", r"u_input_pyramid\."),
    ("Remap slices", r"(g_slice\[\d+\])\.u_slice\."),
    ("Level filter", r"u_level_filter\."),
    ("Collapse", r"u_collapse\."),
]
ROWS = ["Input", "Configuration", "Sequencer", "Input pyramid", "Remap slices", "Level filter", "Collapse",
        "SRAM wrappers, slices", "SRAM wrappers, S0 to S3"]
MACROS = "SRAM macros"
SHARED = "Logic between units"

# Parts of a slice, for its registers
SLICE_PARTS = [
    ("remap evaluators", r"u_remap_\w+\."),
    ("word registers", r"u_\w+_word\."),
    ("SRAM wrappers", r"u_sram_[ab]\."),
    ("deskew", r"g_deskew\."),
    ("own registers", r"[^.]+$"),
]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "CLK", "D", "E", "ENA", "SE",
              "addr_in", "ce_in", "clk", "wd_in", "we_in"}


def fail(message):
    print("unit_sizes: FAIL %s" % message, flush=True)
    sys.exit(1)


def read_netlist(path):
    """Instances as name -> (cell, input nets, output nets), and the number of instance lines."""
    instances = {}
    started = 0
    current = None
    in_header = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if current is not None:
                pin = re.match(r"^\.(\w+)\((.*)\),?$", text)
                if text == ");":
                    instances[current[0]] = current[1:]
                    current = None
                elif pin and pin.group(1) in OUTPUT_PINS:
                    current[3].extend(nets(pin.group(2)))
                elif pin and pin.group(1) in INPUT_PINS:
                    current[2].extend(nets(pin.group(2)))
                else:
                    fail("%s:%d: pin not understood: %s" % (path, number, text))
                continue
            if in_header:
                in_header = not text.endswith(");")
                continue
            if text == "" or text.startswith("/*") or text == "endmodule":
                continue
            if text.startswith("module "):
                in_header = not text.endswith(");")
                continue
            if re.match(r"^(input|output|wire)\s", text):
                continue
            instance = re.match(r"^(\w+)\s+\\?(\S+)\s+\($", text)
            if not instance:
                fail("%s:%d: line not understood: %s" % (path, number, text))
            started += 1
            current = [instance.group(2), instance.group(1), [], []]
    if current is not None or in_header:
        fail("%s ends inside an instance or the module header" % path)
    return instances, started


def nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net for part in expression.strip("{} ").split(",") for net in nets(part)]
    if expression == "" or re.match(r"^\d+'[bhd][0-9a-fA-FxzXZ]+$", expression):
        return []
    return [expression.lstrip("\\")]


def unit_of(name):
    """Unit and copy of a named instance, such as ("Remap slices", "g_slice[2]")."""
    for unit, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit, ".".join(group for group in match.groups() if group)
    return None


def reach(unnamed, instances, links, named, outputs):
    """Units of the named cells that each unnamed cell reaches through unnamed cells, forward or backward."""
    result = {}
    for start in unnamed:
        if start in result:
            continue

        # Depth first in post order, so that a cell is finished after every cell behind it
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in result:
                continue
            pins = instances[name][2 if outputs else 1]
            behind = [other for net in pins for other in links.get(net, [])]
            if done:
                found = set()
                for other in behind:
                    found |= {named[other]} if other in named else result.get(other, set())
                result[name] = found
                continue
            stack.append((name, True))
            stack.extend((other, False) for other in behind if other not in named and other not in result)
    return result


def attribute(instances):
    """Unit of every instance: its own path, else the one unit its logic feeds, else the one unit that feeds it."""
    named = {}
    for name in instances:
        unit = unit_of(name)
        if unit:
            named[name] = unit

    # Connect the nets to the cells that read and drive them
    readers = {}
    drivers = {}
    for name, (cell, inputs, outputs) in instances.items():
        for net in inputs:
            readers.setdefault(net, []).append(name)
        for net in outputs:
            drivers.setdefault(net, []).append(name)
    unnamed = [name for name in instances if name not in named]

    # Walk forward to the first named cells, and backward where that finds several units or none
    forward = reach(unnamed, instances, readers, named, outputs=True)
    backward = reach(unnamed, instances, drivers, named, outputs=False)
    units = dict(named)
    for name in unnamed:
        if len(forward[name]) == 1:
            units[name] = next(iter(forward[name]))
        elif len(backward[name]) == 1:
            units[name] = next(iter(backward[name]))
        else:
            units[name] = (SHARED, "")
    return units, len(named)


def slice_registers(instances):
    """Registers of each slice by part, from the instance paths."""
    parts = {}
    for name, (cell, inputs, outputs) in instances.items():
        inside = re.match(r"(g_slice\[\d+\])\.u_slice\.(.*)", name)
        if not inside or not REGISTER.match(cell):
            continue
        part = next(part for part, pattern in SLICE_PARTS if re.match(pattern, inside.group(2)))
        counts = parts.setdefault(part, {})
        counts[inside.group(1)] = counts.get(inside.group(1), 0) + 1
    return parts


def main():
    parser = argparse.ArgumentParser(description="Count the cells and registers of each unit in the flat synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--log", help="synthesis log, whose cell and register counts must agree")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()

    # Read the netlist
    print("unit_sizes: reading %s" % args.netlist, flush=True)
    instances, started = read_netlist(args.netlist)
    if len(instances) != started or not instances:
        fail("%d instance lines but %d instances read" % (started, len(instances)))
    registers = sum(1 for cell, inputs, outputs in instances.values() if REGISTER.match(cell))
    print("unit_sizes: %d cells, %d registers" % (len(instances), registers), flush=True)

    # Compare with the synthesis log
    if args.log:
        with open(args.log) as file:
            log = file.read()
        for word, count in (("cells", len(instances)), ("registers", registers)):
            stated = re.search(r"^%s (\d+)$" % word, log, re.M)
            if not stated:
                fail("no '%s' line in %s" % (word, args.log))
            if int(stated.group(1)) != count:
                fail("%s gives %s %s, the netlist has %d" % (args.log, stated.group(1), word, count))
        print("unit_sizes: cell and register counts agree with %s" % args.log, flush=True)

    # Sort the cells into units, the macros into a row of their own
    units, named = attribute(instances)
    print("unit_sizes: %d cells named by unit, %d numbered cells placed by their connections" % (
        named, len(instances) - named), flush=True)
    copies = {}
    for name, (cell, inputs, outputs) in instances.items():
        unit = (MACROS, units[name][1]) if name.endswith(".u_macro") else units[name]
        counts = copies.setdefault(unit, {"cells": 0, "named": 0, "registers": 0})
        counts["cells"] += 1
        counts["named"] += unit_of(name) is not None
        counts["registers"] += bool(REGISTER.match(cell))
    for (unit, copy), counts in sorted(copies.items()):
        if copy:
            print("unit_sizes: %s, %s: %d cells, %d registers" % (unit, copy, counts["cells"], counts["registers"]), flush=True)
    for part, counts in slice_registers(instances).items():
        print("unit_sizes: slice registers, %s: %s" % (part, ", ".join("%s %d" % item for item in sorted(counts.items()))), flush=True)
    rows = {}
    for unit in ROWS + [MACROS, SHARED]:
        parts = [counts for (kind, copy), counts in copies.items() if kind == unit]
        rows[unit] = {key: sum(part[key] for part in parts) for key in ("cells", "named", "registers")}
        rows[unit]["copies"] = len(parts)

    # Check that the rows add up
    total_cells = sum(row["cells"] for row in rows.values())
    total_registers = sum(row["registers"] for row in rows.values())
    if total_cells != len(instances) or total_registers != registers:
        fail("rows add up to %d cells and %d registers, the netlist has %d and %d" % (
            total_cells, total_registers, len(instances), registers))

    # Print the table
    header = ["Unit", "Copies", "Cells", "Registers", "Cells per copy", "Registers per copy", "Named cells"]
    table = []
    for unit, row in rows.items():
        copies = max(1, row["copies"])
        table.append([unit, str(row["copies"]), "{:,}".format(row["cells"]), "{:,}".format(row["registers"]),
                      "{:,}".format(round(row["cells"] / copies)), "{:,}".format(round(row["registers"] / copies)),
                      "{:,}".format(row["named"])])
    table.append(["Total", "", "{:,}".format(total_cells), "{:,}".format(total_registers), "", "",
                  "{:,}".format(named)])
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [header] + table:
            for index, value in enumerate(line):
                print(("   * -" if index == 0 else "     -") + (" " + value if value else ""))
    else:
        widths = [max(len(line[index]) for line in [header] + table) for index in range(len(header))]
        for line in [header] + table:
            print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                            for index, (value, width) in enumerate(zip(line, widths))))
    print("unit_sizes: PASS rows add up to %d cells and %d registers" % (total_cells, total_registers), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
