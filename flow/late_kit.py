#!/usr/bin/env python3
# Late kit release views

import argparse
import gzip
import os
import re
import sys
from collections import Counter

# Capacitance per unit length raised by the late release, by routing layer
CAP_FACTORS = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

DRIVE = re.compile(r"x(p?)(\d+)(?:p(\d+))?[A-Za-z]*$")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)(\d+)x")


def drive_strength(base):
    match = DRIVE.search(base)
    if not match:
        return None
    fraction, whole, decimals = match.groups()
    if fraction:
        return float("0." + whole)
    return float(whole + ("." + decimals if decimals else ""))


def withdrawal_reason(cell):
    """Return why the late release withdraws a cell, or None."""
    base = cell.split("_ASAP7_")[0]
    drive = drive_strength(base)
    if drive is not None and drive < 1.0:
        return "below 1x drive"
    match = AND_OR.match(base)
    if match and "3" in match.group(2):
        return "and-or group of three"
    return None


def family(cell):
    base = cell.split("_ASAP7_")[0]
    match = DRIVE.search(base)
    return base[:match.start()] if match else base


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Copy a Liberty file without the cell groups of withdrawn cells
def filter_liberty(source, target, withdrawn):
    kept = []
    removed = []
    depth = 0
    skipping = False
    with open_text(source) as text, open(target, "w") as out:
        for line in text:
            stripped = line.strip()
            if depth == 1 and not skipping:
                match = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', stripped)
                if match:
                    name = match.group(1)
                    if withdrawal_reason(name):
                        skipping = True
                        removed.append(name)
                        withdrawn[name] = withdrawal_reason(name)
                    else:
                        kept.append(name)
            opened = line.count("{")
            closed = line.count("}")
            if not skipping:
                out.write(line)
            depth += opened - closed
            if skipping and depth == 1:
                skipping = False
        if depth != 0:
            raise SystemExit(f"late_kit: {source}: unbalanced braces (depth {depth} at the end)")
    return kept, removed


# Raise the capacitance of set_layer_rc and set_wire_rc lines
def scale_layer_rc(source, target):
    changed = Counter()
    lines = []
    for line in open(source):
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+M(\d+)\s.*-capacitance\s+)(\S+)(.*)", line)
        if match and int(match.group(2)) in CAP_FACTORS:
            factor = CAP_FACTORS[int(match.group(2))]
            line = f"{match.group(1)}{float(match.group(3)) * factor:.6E}{match.group(4)}\n"
            changed[f"M{match.group(2)}"] += 1
        # The averaged wire values stand for wires on any layer, so they take the larger factor
        match = re.match(r"(\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+)(\S+)(.*)", line)
        if match:
            line = f"{match.group(1)}{float(match.group(3)) * max(CAP_FACTORS.values()):.6E}{match.group(4)}\n"
            changed[match.group(2)] += 1
        lines.append(line)
    with open(target, "w") as out:
        out.write("# Late kit release: wire capacitance raised 12% on M1 to M3 and 6% on M4 to M7\n")
        out.writelines(lines)
    return changed


# Raise the coupling and fringe columns of each capacitance table of M1 to M7
# Rows hold distance, coupling, fringe and resistance; the RESOVER tables hold resistance only.
def scale_rules(source, target):
    changed = Counter()
    factor = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            header = re.match(r"Metal\s+(\d+)\s+(\w+)", line)
            if header:
                layer, kind = int(header.group(1)), header.group(2)
                factor = CAP_FACTORS.get(layer) if kind != "RESOVER" else None
                table = f"M{layer}"
            elif line.startswith("END DIST") or line.startswith("DIST count"):
                pass
            elif factor is not None and re.match(r"^[0-9.eE+-]+(\s+[0-9.eE+-]+){3}\s*$", line):
                fields = line.split()
                coupling, fringe = float(fields[1]), float(fields[2])
                if coupling or fringe:
                    fields[1] = f"{coupling * factor:g}"
                    fields[2] = f"{fringe * factor:g}"
                    changed[table] += 1
                line = " ".join(fields) + "\n"
            out.write(line)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of every corner")
    parser.add_argument("--rc", required=True, help="layer RC script of the kit")
    parser.add_argument("--rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--lefs", nargs="+", default=[], help="cell LEFs, whose masters are judged too")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(os.path.join(args.out, "lib"), exist_ok=True)

    # Liberty without the withdrawn cells
    withdrawn = {}
    for source in args.libs:
        name = os.path.basename(source)
        if name.endswith(".gz"):
            name = name[:-3]
        kept, removed = filter_liberty(source, os.path.join(args.out, "lib", name), withdrawn)
        print(f"late_kit: {name}: {len(removed)} of {len(kept) + len(removed)} cells withdrawn")
        if not kept:
            raise SystemExit(f"late_kit: {source}: no cell read")

    # Masters of the layout views too, fill cells among them
    for lef in args.lefs:
        for line in open(lef):
            match = re.match(r"MACRO\s+(\S+)", line)
            if match and withdrawal_reason(match.group(1)):
                withdrawn[match.group(1)] = withdrawal_reason(match.group(1))
    if not withdrawn:
        raise SystemExit("late_kit: no cell is withdrawn, so the libraries are not those of this kit")

    with open(os.path.join(args.out, "withdrawn_cells.txt"), "w") as out:
        for name in sorted(withdrawn):
            out.write(name + "\n")
    by_family = Counter(family(name) for name in withdrawn)
    by_reason = Counter(withdrawn.values())
    print(f"late_kit: {len(withdrawn)} cells withdrawn, all threshold flavours counted: "
          + ", ".join(f"{count} {reason}" for reason, count in sorted(by_reason.items())))
    print("late_kit: withdrawn per family: " + ", ".join(f"{name} {count}" for name, count in sorted(by_family.items())))
    print("late_kit: withdrawn cells: " + " ".join(sorted({name.split("_ASAP7_")[0] for name in withdrawn})))

    # Layer RC and extraction rules with the raised capacitance
    rc_changed = scale_layer_rc(args.rc, os.path.join(args.out, "setRC.tcl"))
    missing = [f"M{layer}" for layer in CAP_FACTORS if not rc_changed[f"M{layer}"]]
    if missing:
        raise SystemExit(f"late_kit: {args.rc}: no capacitance of {', '.join(missing)} found")
    print("late_kit: layer RC raised on " + ", ".join(sorted(rc_changed)))

    rules_changed = scale_rules(args.rules, os.path.join(args.out, "rcx_patterns.rules"))
    missing = [f"M{layer}" for layer in CAP_FACTORS if not rules_changed[f"M{layer}"]]
    if missing:
        raise SystemExit(f"late_kit: {args.rules}: no capacitance table of {', '.join(missing)} found")
    print("late_kit: extraction rows raised: " + ", ".join(f"{name} {count}" for name, count in sorted(rules_changed.items())))


if __name__ == "__main__":
    sys.exit(main())
