#!/usr/bin/env python3
"""Cells and registers per unit"""

import argparse
import gzip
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
    ("Level-0 blend", r"u_level0_blend\."),
    ("Remap slices", r"(g_slice\[\d+\])\.u_slice\."),
    ("Level-0 weight", r"u_level0_weight\."),
    ("Level filter", r"u_level_filter\."),
    ("Collapse", r"u_collapse\."),
]
ROWS = ["Input", "Configuration", "Sequencer", "Input pyramid", "Level-0 blend", "Remap slices", "Level-0 weight",
        "Level filter", "Collapse", "SRAM wrappers, slices", "SRAM wrappers, S0 to S3"]
MACROS = "SRAM macros"
SHARED = "Logic between units"

# Parts of a slice, for its registers
SLICE_PARTS = [
    ("remap evaluators", r"u_remap_\w+\."),
    ("word registers", r"u_\w+_word\."),
    ("SRAM wrappers", r"u_sram_[ab]\."),
    ("deskew", r"g_deskew\."),
    ("own registers", r"[^.]+$|g_sum\."),
]

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "CLK", "D", "E", "ENA", "SE",
              "addr_in", "ce_in", "clk", "wd_in", "we_in"}
CLOCK_GATE = re.compile(r"^ICG")
SCAN_SWAP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")

# Parts of the units that --parts splits. A register or clock gate is named by its path inside the unit's copy, with
# the bit index and the synthesis suffix taken off, and must match exactly one pattern.
GATE = r"(.+\.)?u_(\w+_)?gate\.u_cell"
SLICE_WORDS = [
    ("level0_odd", "reduce 0 to 1, O"),
    ("level0_pair", "reduce 0 to 1, A and E"),
    ("fine_row", "G(D)^1 row store"),
    ("expand", "level-0 expand, stored row"),
    ("level1_odd", "reduce 1 to 2, O"),
    ("level1_pair", "reduce 1 to 2, A and E"),
    ("middle_row", "G(D)^2 row store"),
    ("level2_odd", "reduce 2 to 3, O"),
    ("level2_pair", "reduce 2 to 3, A and E"),
    ("coarse_row", "G(D)^3 row store"),
    ("laplacian_fine", "Laplacian unit, fine row"),
    ("laplacian_a", "Laplacian unit, coarse row a"),
    ("laplacian_b", "Laplacian unit, coarse row b"),
]
SLICE_SPLIT = [
    ("remap u_remap_even", r"u_remap_even\.\w+"),
    ("remap u_remap_odd", r"u_remap_odd\.\w+"),
    ("remap u_remap_delayed_even", r"u_remap_delayed_even\.\w+"),
    ("remap u_remap_delayed_odd", r"u_remap_delayed_odd\.\w+"),
    ("reduce 0 to 1", r"previous_(even|odd)|earlier_(even|odd)|reduce_(first|last)|level0_sample|level0_sample_v2"
                      r"|level0_(odd|pair)_asked_[123]|level0_(first|virtual)_v2|level0_(tail|next)|fine_sample"),
    ("reduce 1 to 2", r"fine_history_[1-4]|middle_(first|last)|level1_sample|level1_sample_v2|level1_(odd|pair)_asked_[123]"
                      r"|level1_first_v2|level1_(tail|next)|middle_sample"),
    ("reduce 2 to 3", r"middle_history_[1-4]|coarse_(first|last)|level2_sample|level2_sample_v2|level2_asked_[123]"
                      r"|level2_first_v2|level2_(tail|next)|level2_back|coarse_sample"),
    ("level-0 expand and Laplacian", r"expand_asked_[123]|expand_(first|last|field)|fresh_(left|middle|right)_select"
                                     r"|stored_(left|middle)|fresh_(left|middle)|expanded_(even|odd)|laplacian_(even|odd)"),
    ("weighted product", r"weight_(even|odd)|(low|high|full)_product_(even|odd)"),
    ("expand pair", r"pair_(lower|upper)_(even|odd)"),
    ("level-0 sum", r"(g_sum\.)?sum_(even|odd)"),
    ("Laplacian unit, LD^1 and LD^2", r"(fine|a|b)_asked_[123]|unit_\w+|window_[ab]_(left|middle|right)|sum_odd_(column|row)"),
] + [("word u_%s_word (%s)" % (word, use), r"u_%s_word\.g_field\[\d+\]\.content" % word) for word, use in SLICE_WORDS] + [
    ("tags, classes, requests, deskew", r"class_(now|before)|g_deskew\.deskew\[\d+\]|level0_(pair|odd)_(read|store)"
                                        r"|level2_(read|store)|level1_(pair|odd)_(read|store)|(fine_row|middle_row|coarse_row)_store"
                                        r"|expand_read|fine_read_level[12]|coarse_a_level[12]|coarse_b_(level1|read)"
                                        r"|memory_[ab]_address_q"),
    ("clock gates", GATE),
    ("broadcast registers", r"tag_(valid|line|column)|sample|delayed|interval|blend|level_local"),
]
WRAPPER_SPLIT = [
    ("request registers", r"(request|write|address|data)_held"),
    ("capture (head) register", r"head_word"),
    ("holding (hold) register", r"hold_word"),
    ("control", r"enable_held|read_served|due_(first|second)|(head|hold)_waiting"),
    ("clock gates", GATE),
]
PYRAMID_SPLIT = [
    ("tag and row classes", r"chain_(valid|line|column)_q|class_before"),
    ("delay line of l", r"delay_(store|write_address|word)|delay_asked_[123]|delayed_q"),
    ("reduce of l to G^1", r"sample_(previous|earlier)|row_(first|last)|level0_sample|level0_(first|second|even|line_one|on_s1|slot)"
                           r"|state_(field|write_field)|state_[01]_word|state_[01]_asked_[123]|middle_sample"),
    ("ghat^1 rows", r"middle_byte_[1-4]|middle_store"),
    ("reduce of G^1 to G^2", r"middle_history_[1-4]|middle_(first|last)|level1_sample"
                             r"|level1_(line|first|second|even|line_four|field|write_field)|wide_word|wide_asked_[123]|wide_sample"),
    ("ghat^2 rows", r"wide_store_bytes|wide_row_data"),
    ("ghat feed to the level filter", r"feed_word|feed_asked_[123]|feed_s1_[123]|feed_pipe\[\d+\]"),
    ("level-0 weights", r"u_weight_(even|odd)\.\w+|interval_q|blend_q"),
    ("clock gates", GATE),
]
FILTER_SPLIT = [
    ("level tag pipeline", r"column_delay|level_(one|two)_delay|ring_(one|two)_delay|coarse_delay|two_rows_delay|last_(column|beat)"),
    ("weights", r"u_weight\.\w+"),
    ("stream select in groups", r"u_blend\.(lane_(low|high)_8|interval_8|blend_8|group_(low|high)_9|part_(low|high)_9|blend_9"
                                r"|low_10|step_10|blend_10)"),
    ("blend", r"u_blend\.(product_(low|high)_11|low_11|correction_12)"),
    ("expand of the g^2 rows", r"u_expand\.\w+|window_(odd|left|right)_10|ahead_index_10"),
    ("g^1 and g^2 rows, collect and write", r"word_values|write_word|late_(one|two|end|address)_delay|tag_spacing"),
    ("S3 requests and fetches", r"fetch_(lower|upper)_coarse|coarse_next_(column|line)|upper_coarse_address|fetch_lower_feed"
                                r"|feed_next_(column|line)|fetch_upper_feed_delay|upper_feed_address_delay"
                                r"|request|request_(write|kind|address)|due_delay|due_kind_delay"),
    ("g^1 feed to the collapse", r"feed_(index|upper|lower)_delay|(upper|lower)_feed_word|lower_feed_early|coarse_(upper|lower)_8"),
    ("clock gates", GATE),
]
CONFIG_SPLIT = [
    ("packet decode and checks", r"beat_index|(length|range|rising)_good|shadow_complete"),
    ("shadow set", r"shadow_(width|height)|g_segment\[\d+\]\.(base|slope)|g_level\[\d+\]\.value"
                   r"|g_level\[\d+\]\.g_reciprocal\.reciprocal"),
    ("active set", r"active_(width|height|base|slope|level|reciprocal)"),
    ("clock gates", GATE),
]
# Unit, title of its tables, parts, and whether each copy gets a table of its own
SPLITS = [
    ("Remap slices", "Slice", SLICE_SPLIT, True),
    ("SRAM wrappers, slices", "SRAM wrapper 256x128", WRAPPER_SPLIT, False),
    ("SRAM wrappers, S0 to S3", "SRAM wrapper 256x64", WRAPPER_SPLIT, False),
    ("Input pyramid", "Input pyramid", PYRAMID_SPLIT, False),
    ("Level filter", "Level filter", FILTER_SPLIT, False),
    ("Configuration", "Configuration", CONFIG_SPLIT, False),
]
FIGURES = {"cells": "cells", "registers": "registers", "gates": "clock gates", "area": "um2 of area",
           "scan": "um2 of scan cost"}
MACRO_PART = "logic only the macro reads"
SHARED_PART = "logic shared by parts"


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


def read_liberty(paths):
    """Cell areas in um2 from Liberty files."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as file:
            for line in file:
                group = re.match(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if group:
                    cell = group.group(1)
                    continue
                area = re.match(r"^\s*area\s*:\s*([0-9.eE+-]+)", line)
                if area and cell:
                    value = float(area.group(1))
                    if cell in areas and areas[cell] != value:
                        fail("%s gives %s an area of %g, an earlier file %g" % (path, cell, value, areas[cell]))
                    areas[cell] = value
                    cell = None
        print("unit_sizes: read %s" % path, flush=True)
    if not areas:
        fail("no cell area in the Liberty files")
    return areas


def scan_cost(cell, areas):
    """Area that the scan swap adds to a cell: the scan flop of the same drive and threshold, less the flop."""
    flop = SCAN_SWAP.match(cell)
    if not flop:
        return 0.0
    twin = "SDFHx%s_ASAP7_75t_%s" % flop.groups()
    if twin not in areas:
        fail("no area for %s, the scan twin of %s" % (twin, cell))
    return areas[twin] - areas[cell]


def inside_name(name, prefix):
    """Register or gate name inside a unit's copy, without the synthesis suffix and the bit index."""
    return re.sub(r"\[\d+\]$", "", name[prefix:].split("$", 1)[0])


def figures():
    return {key: 0 for key in FIGURES}


def add(counts, cell, areas):
    counts["cells"] += 1
    counts["registers"] += bool(REGISTER.match(cell))
    counts["gates"] += bool(CLOCK_GATE.match(cell))
    counts["area"] += areas[cell]
    counts["scan"] += scan_cost(cell, areas)


def reach_masks(unnamed, instances, links, named, masks, outputs):
    """Parts of the named cells that each unnamed cell reaches through unnamed cells, as a bit mask."""
    result = {}
    for start in unnamed:
        if start in result:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in result:
                continue
            pins = instances[name][2 if outputs else 1]
            behind = [other for net in pins for other in links.get(net, [])]
            if done:
                found = 0
                for other in behind:
                    found |= masks.get(other, 0) if other in named else result.get(other, 0)
                result[name] = found
                continue
            stack.append((name, True))
            stack.extend((other, False) for other in behind if other not in named and other not in result)
    return result


def split_units(instances, units, areas):
    """Figures of every part of the split units, by copy, and of each such copy as a whole."""
    splits = {unit: parts for unit, title, parts, each in SPLITS}
    prefixes = dict(UNITS)
    labels = {}
    masks = {}
    named = set()
    problems = []

    # Give every register, gate and macro of a split unit its part
    for name, (cell, inputs, outputs) in instances.items():
        if unit_of(name) is None:
            continue
        named.add(name)
        unit, copy = units[name]
        if unit not in splits:
            continue
        prefix = re.match(prefixes[unit], name).end()
        if name.endswith(".u_macro"):
            part = MACRO_PART
        else:
            inside = inside_name(name, prefix)
            found = [part for part, pattern in splits[unit] if re.fullmatch(pattern, inside)]
            if len(found) != 1:
                problems.append("%s of %s %s matches %s" % (inside, unit, copy, " and ".join(found) if found else "no part"))
                continue
            part = found[0]
        label = labels.setdefault((unit, copy, part), len(labels))
        masks[name] = 1 << label
    for problem in problems[:20]:
        print("unit_sizes: register or gate %s" % problem, flush=True)
    if len(problems) > 20:
        print("unit_sizes: %d more such names" % (len(problems) - 20), flush=True)

    # Place the numbered cells of a split unit by the parts of their own copy that they feed, else that feed them
    copy_masks = {}
    for (unit, copy, part), label in labels.items():
        copy_masks[(unit, copy)] = copy_masks.get((unit, copy), 0) | 1 << label
    readers = {}
    drivers = {}
    for name, (cell, inputs, outputs) in instances.items():
        for net in inputs:
            readers.setdefault(net, []).append(name)
        for net in outputs:
            drivers.setdefault(net, []).append(name)
    unnamed = [name for name in instances if name not in named and units[name][0] in splits]
    forward = reach_masks(unnamed, instances, readers, named, masks, outputs=True)
    backward = reach_masks(unnamed, instances, drivers, named, masks, outputs=False)
    parts_by_label = {label: part for (unit, copy, part), label in labels.items()}
    placed = {}
    for name in unnamed:
        own = copy_masks.get(units[name], 0)
        for found in (forward[name] & own, backward[name] & own):
            if found and found & (found - 1) == 0:
                placed[name] = parts_by_label[found.bit_length() - 1]
                break
        else:
            placed[name] = SHARED_PART

    # Count each part and each copy, leaving the macros to their own row
    parts = {}
    whole = {}
    for name, (cell, inputs, outputs) in instances.items():
        unit, copy = units[name]
        if unit not in splits or name.endswith(".u_macro"):
            continue
        add(whole.setdefault((unit, copy), figures()), cell, areas)
        if name in masks:
            part = parts_by_label[masks[name].bit_length() - 1]
        elif name in placed:
            part = placed[name]
        else:
            continue
        add(parts.setdefault((unit, copy), {}).setdefault(part, figures()), cell, areas)
    return parts, whole, problems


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


def print_table(header, table, rst, title=None):
    if rst:
        if title:
            print("%s\n" % title)
        print(".. list-table::\n   :header-rows: 1\n")
        for line in [header] + table:
            for index, value in enumerate(line):
                print(("   * -" if index == 0 else "     -") + (" " + value if value else ""))
        if title:
            print()
    else:
        if title:
            print("\n%s" % title)
        widths = [max(len(line[index]) for line in [header] + table) for index in range(len(header))]
        for line in [header] + table:
            print("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                            for index, (value, width) in enumerate(zip(line, widths))))


def figure_row(name, counts, copies=1):
    """Table row of a part, as a mean over copies when there are several."""
    if copies == 1:
        return [name, "{:,}".format(counts["cells"]), "{:,}".format(counts["registers"]), "{:,}".format(counts["gates"]),
                "{:,.2f}".format(counts["area"]), "{:,.2f}".format(counts["scan"])]
    return [name] + ["{:,.1f}".format(counts[key] / copies) for key in ("cells", "registers", "gates")] + [
        "{:,.2f}".format(counts[key] / copies) for key in ("area", "scan")]


def total(rows):
    result = figures()
    for counts in rows:
        for key in result:
            result[key] += counts[key]
    return result


def print_parts(args, instances, units, log):
    """Area of every unit, and the parts of the split units, each of which must add up to its unit."""
    areas = read_liberty(args.liberty)
    missing = sorted({cell for cell, inputs, outputs in instances.values() if cell not in areas})
    if missing:
        fail("no area for %d cells of the netlist, such as %s" % (len(missing), ", ".join(missing[:5])))

    # Units with area and scan cost, the macros in a row of their own
    rows = {}
    for name, (cell, inputs, outputs) in instances.items():
        unit = MACROS if name.endswith(".u_macro") else units[name][0]
        rows.setdefault(unit, {"copies": set(), "counts": figures()})
        rows[unit]["copies"].add(units[name][1])
        add(rows[unit]["counts"], cell, areas)
    everything = total(row["counts"] for row in rows.values())
    print("unit_sizes: %.3f um2 of cells, %.3f um2 more after the scan swap" % (everything["area"], everything["scan"]),
          flush=True)
    if log is not None:
        stated = re.search(r"^area ([0-9.]+)$", log, re.M)
        if not stated:
            fail("no 'area' line in %s" % args.log)
        if abs(float(stated.group(1)) - everything["area"]) > 0.0005 + 1e-9 * everything["area"]:
            fail("%s gives area %s, the Liberty areas add up to %.4f" % (args.log, stated.group(1), everything["area"]))
        print("unit_sizes: area agrees with %s" % args.log, flush=True)
    header = ["Unit", "Copies", "Cells", "Registers", "Clock gates", "Area um2", "Scan um2", "Area per copy um2"]
    table = []
    for unit in ROWS + [MACROS, SHARED]:
        if unit in rows:
            counts = rows[unit]["counts"]
            copies = counts["cells"] if unit == MACROS else len(rows[unit]["copies"])
            line = figure_row(unit, counts)
            table.append(line[:1] + [str(copies)] + line[1:] + ["{:,.2f}".format(counts["area"] / copies)])
    line = figure_row("Total", everything)
    table.append(line[:1] + [""] + line[1:] + [""])
    print_table(header, table, args.rst, "Units with cell area and scan cost")

    # Parts of each split unit, by copy and per copy
    parts, whole, problems = split_units(instances, units, areas)
    failures = ["%d registers or gates fit no single part" % len(problems)] if problems else []
    header = ["Part", "Cells", "Registers", "Clock gates", "Area um2", "Scan um2"]
    for unit, title, split, each in SPLITS:
        copies = sorted(copy for kind, copy in whole if kind == unit)
        if not copies:
            fail("the netlist has no cell of %s" % unit)
        order = [part for part, pattern in split] + [MACRO_PART, SHARED_PART]
        for copy in copies:
            found = total(parts.get((unit, copy), {}).values())
            for key, name in FIGURES.items():
                if abs(found[key] - whole[(unit, copy)][key]) > 1e-6:
                    failures.append("parts of %s %s add up to %s %s, the unit has %s" % (
                        unit, copy, "{:g}".format(round(found[key], 4)), name,
                        "{:g}".format(round(whole[(unit, copy)][key], 4))))
        summed = {part: total(parts.get((unit, copy), {}).get(part, figures()) for copy in copies) for part in order}
        shown = [part for part in order if part not in (MACRO_PART, SHARED_PART) or summed[part]["cells"]]
        if each:
            for copy in copies:
                table = [figure_row(part, parts.get((unit, copy), {}).get(part, figures())) for part in shown]
                table.append(figure_row("Total", whole[(unit, copy)]))
                print_table(header, table, args.rst, "%s %s.u_slice" % (title, copy))
        everything = total(whole[(unit, copy)] for copy in copies)
        table = [figure_row(part, summed[part]) for part in shown] + [figure_row("Total", everything)]
        print_table(header, table, args.rst, "%s, %d %s" % (title, len(copies), "copies" if len(copies) > 1 else "copy"))
        if len(copies) > 1:
            table = [figure_row(part, summed[part], len(copies)) for part in shown]
            table.append(figure_row("Total", everything, len(copies)))
            print_table(header, table, args.rst, "%s, per copy (mean of %d)" % (title, len(copies)))

    # Check that every split adds up to its unit
    for failure in failures[:20]:
        print("unit_sizes: %s" % failure, flush=True)
    if failures:
        fail("%d parts checks failed" % len(failures))
    print("unit_sizes: PASS parts add up to their units in cells, registers, clock gates, area and scan cost "
          "(%d copies of %d units)" % (len(whole), len(SPLITS)), flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the cells and registers of each unit in the flat synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--log", help="synthesis log, whose cell and register counts must agree")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    parser.add_argument("--parts", action="store_true",
                        help="split the slices, SRAM wrappers, input pyramid, level filter and configuration into parts, "
                             "with cell area and scan cost")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files that give every cell's area, for --parts")
    args = parser.parse_args()
    if args.parts and not args.liberty:
        fail("--parts needs the Liberty files (--liberty)")

    # Read the netlist
    print("unit_sizes: reading %s" % args.netlist, flush=True)
    instances, started = read_netlist(args.netlist)
    if len(instances) != started or not instances:
        fail("%d instance lines but %d instances read" % (started, len(instances)))
    registers = sum(1 for cell, inputs, outputs in instances.values() if REGISTER.match(cell))
    print("unit_sizes: %d cells, %d registers" % (len(instances), registers), flush=True)

    # Compare with the synthesis log
    log = None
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
    print_table(header, table, args.rst)
    print("unit_sizes: PASS rows add up to %d cells and %d registers" % (total_cells, total_registers), flush=True)
    if args.parts:
        return print_parts(args, instances, units, log)
    return 0


if __name__ == "__main__":
    sys.exit(main())
