#!/usr/bin/env python3
"""Macro table from a routed DEF, the skew reports and a sign-off power report"""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

LEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LEAD = re.compile(r"^skew (\w+): (\S+) leads its (\d+) registers by (-?[0-9.]+) ps$")


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Class and size of every macro in the LEF files"""
    masters = {}
    for path in paths:
        name = None
        try:
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        name = words[1]
                        masters[name] = {"class": "", "size": None}
                    elif name and len(words) >= 2 and words[0] == "CLASS":
                        masters[name]["class"] = words[1].rstrip(";")
                    elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                        masters[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                    elif name and words == ["END", name]:
                        name = None
        except OSError as error:
            raise Unreadable(str(error))
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def read_def(path, masters):
    """Units and the placed macros of a DEF, from its COMPONENTS section"""
    units = None
    declared = None
    count = 0
    macros = []
    unknown = set()
    text = ""
    done = False
    in_components = False
    try:
        with open(path) as file:
            for line in file:
                stripped = line.strip()
                if not in_components:
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", stripped)
                    if match:
                        units = int(match.group(1))
                    match = re.match(r"COMPONENTS\s+(\d+)\s*;", stripped)
                    if match:
                        declared = int(match.group(1))
                        in_components = True
                    continue
                if stripped.startswith("END COMPONENTS"):
                    done = True
                    break
                text += " " + stripped
                if ";" not in text:
                    continue
                statements = text.split(";")
                text = statements.pop()
                for statement in statements:
                    words = statement.split()
                    if not words:
                        continue
                    if words[0] != "-" or len(words) < 3:
                        raise Unreadable("%s: cannot read component '%s'" % (path, statement.strip()[:80]))
                    count += 1
                    name, master = words[1], words[2]
                    if master not in masters:
                        unknown.add(master)
                        continue
                    if masters[master]["class"] != "BLOCK":
                        continue
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                    if not place:
                        raise Unreadable("macro %s is not placed" % unescape(name))
                    orientation = place.group(4)
                    if orientation not in LEF_ORIENTATIONS:
                        raise Unreadable("macro %s: unknown orientation %s" % (unescape(name), orientation))
                    macros.append({
                        "name": unescape(name),
                        "master": master,
                        "x": int(place.group(2)),
                        "y": int(place.group(3)),
                        "orientation": orientation,
                    })
    except OSError as error:
        raise Unreadable(str(error))
    except UnicodeDecodeError:
        raise Unreadable("%s is not a text file" % path)
    if units is None:
        raise Unreadable("%s has no UNITS line" % path)
    if declared is None:
        raise Unreadable("%s has no COMPONENTS section" % path)
    if not done:
        raise Unreadable("%s ends inside its COMPONENTS section" % path)
    if count != declared:
        raise Unreadable("%s declares %d components and holds %d" % (path, declared, count))
    if unknown:
        raise Unreadable("no LEF gives the masters %s" % ", ".join(sorted(unknown)[:5]))
    if not macros:
        raise Unreadable("%s places no macro" % path)
    for macro in macros:
        width, height = masters[macro["master"]]["size"] or (None, None)
        if width is None:
            raise Unreadable("no LEF size for %s" % macro["master"])
        if macro["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        macro["left"] = macro["x"] / units
        macro["bottom"] = macro["y"] / units
        macro["right"] = macro["left"] + width
        macro["top"] = macro["bottom"] + height
    return macros


def read_leads(path, corner):
    """Macro clock leads of one skew report, with its database and summary line"""
    leads = {}
    database = None
    summary = None
    try:
        with open(path) as file:
            for line in file:
                line = line.rstrip("\n")
                match = re.match(r"^read (\S+\.odb)\b", line)
                if match:
                    database = match.group(1)
                if " leads " in line:
                    match = LEAD.match(line)
                    if not match:
                        raise Unreadable("%s: cannot read '%s'" % (path, line))
                    if match.group(1) != corner:
                        raise Unreadable("%s is the %s corner's report, not the %s corner's" % (path, match.group(1), corner))
                    name = unescape(match.group(2))
                    if name in leads:
                        raise Unreadable("%s gives %s twice" % (path, name))
                    leads[name] = (float(match.group(4)), int(match.group(3)))
                if "macro clocks lead their registers by" in line:
                    summary = line.strip()
    except OSError as error:
        raise Unreadable(str(error))
    except UnicodeDecodeError:
        raise Unreadable("%s is not a text file" % path)
    if not leads:
        raise Unreadable("%s has no macro clock leads" % path)
    return leads, database, summary


def read_power(path, names):
    """Total power in watts of the named instances in a sign-off power table"""
    found = {}
    try:
        with open(path, newline="") as file:
            table = csv.DictReader(file, delimiter="\t")
            if not table.fieldnames or not {"instance", "cell", "total_w"} <= set(table.fieldnames):
                raise Unreadable("%s has no instance, cell and total_w columns" % path)
            for row in table:
                if row["instance"] in names:
                    found[row["instance"]] = (row["cell"], float(row["total_w"]))
    except OSError as error:
        raise Unreadable(str(error))
    except (UnicodeDecodeError, csv.Error, ValueError, TypeError) as error:
        raise Unreadable("%s: %s" % (path, error))
    return found


def read_adders(path):
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable("%s: %s" % (path, error))
    adders = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(adders, dict) or not adders:
        raise Unreadable("%s has no power.macro_mw figures" % path)
    return adders


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
        power = report["checks"]["power"]
        macro_mw = float(report["figures"]["macro_power_mw"])
        total_text = next(item["text"] for item in power["items"] if item["name"] == "total")
        inputs = report["inputs"]
    except OSError as error:
        raise Unreadable(str(error))
    except (ValueError, KeyError, TypeError, StopIteration):
        raise Unreadable("%s lacks the power check's macro figure, total or inputs" % path)
    match = re.search(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total_text)
    if not match:
        raise Unreadable("%s: cannot read the power total '%s'" % (path, total_text))
    return {"macro_mw": macro_mw, "total_mw": float(match.group(1)), "run": match.group(2),
            "mode": match.group(3), "corner": match.group(4), "inputs": inputs}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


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


def main():
    parser = argparse.ArgumentParser(description="Write the macro table of a routed layout as reStructuredText.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--skew-fast", required=True, help="skew report at the fast corner")
    parser.add_argument("--skew-slow", required=True, help="skew report at the slow corner")
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run on the same layout")
    parser.add_argument("--report", help="report.json of that run (default: beside its power folder)")
    parser.add_argument("--limits", required=True, help="limits file with the full-load macro power")
    parser.add_argument("--layout", default="frozen layout", help="name of the layout for the title")
    parser.add_argument("--layout-run", required=True, help="run record of the layout and its skew reports")
    parser.add_argument("--power-run", required=True, help="run record of the sign-off run")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    report_path = args.report or os.path.normpath(os.path.join(os.path.dirname(args.power), "..", "report.json"))

    # The table names its inputs, so each must be a path in the repository or its build folder, as the reader has them
    outside = [path for path in [args.def_path, args.skew_fast, args.skew_slow, args.power, report_path, args.limits]
               if os.path.isabs(path) or os.path.normpath(path).split(os.sep)[0] == ".."]
    if outside:
        print("macro table: FAIL %s is not a path in the repository or its build folder" % ", ".join(outside), flush=True)
        return 1

    # Read the macros and their leads
    try:
        print("macro table: reading %s" % args.def_path, flush=True)
        macros = read_def(args.def_path, read_lef(args.lef))
        fast, fast_database, fast_summary = read_leads(args.skew_fast, "fast")
        slow, slow_database, slow_summary = read_leads(args.skew_slow, "slow")
    except (Unreadable, ValueError) as error:
        print("macro table: FAIL %s" % error, flush=True)
        return 2
    if fast_database and slow_database and fast_database != slow_database:
        print("macro table: FAIL the skew reports read %s and %s" % (fast_database, slow_database), flush=True)
        return 1
    names = [macro["name"] for macro in macros]
    print("macro table: %d macros, leads for %d at the fast and %d at the slow corner" % (len(macros), len(fast), len(slow)), flush=True)
    problems = []
    for name in names:
        for corner, leads in (("fast", fast), ("slow", slow)):
            if name not in leads:
                problems.append("macro %s has no lead in the %s skew report" % (name, corner))
    for corner, leads in (("fast", fast), ("slow", slow)):
        for name in sorted(set(leads) - set(names)):
            problems.append("the %s skew report gives a lead for %s, which the DEF does not place" % (corner, name))
    if problems:
        for problem in problems:
            print("macro table: FAIL %s" % problem, flush=True)
        return 1

    # Read the power of each macro as the sign-off run counted it
    try:
        adders = read_adders(args.limits)
        power = read_power(args.power, set(names))
        report = read_report(report_path)
    except Unreadable as error:
        print("macro table: FAIL %s" % error, flush=True)
        return 2
    for macro in macros:
        if macro["name"] not in power:
            problems.append("macro %s has no power figure in %s" % (macro["name"], args.power))
        elif power[macro["name"]][0] != macro["master"]:
            problems.append("macro %s is a %s in the DEF and a %s in %s" % (macro["name"], macro["master"], power[macro["name"]][0], args.power))
        if macro["master"] not in adders:
            problems.append("macro %s has no full-load power for %s in %s" % (macro["name"], macro["master"], args.limits))
    if problems:
        for problem in problems:
            print("macro table: FAIL %s" % problem, flush=True)
        return 1
    for macro in macros:
        macro["liberty_mw"] = power[macro["name"]][1] * 1000
        macro["adder_mw"] = float(adders[macro["master"]])
        macro["power_mw"] = macro["liberty_mw"] + macro["adder_mw"]

    # Hold the figures to the run's own report
    layout_digest = digest(args.def_path)
    if layout_digest not in report["inputs"].values():
        print("macro table: FAIL the run of %s did not read %s (sha256 %s)" % (report_path, args.def_path, layout_digest[:12]), flush=True)
        return 1
    total = sum(macro["power_mw"] for macro in macros)
    if abs(total - report["macro_mw"]) > 0.01:
        print("macro table: FAIL the macros add up to %.3f mW, the run's macro power is %.3f mW" % (total, report["macro_mw"]), flush=True)
        return 1
    print("macro table: %.2f mW over %d macros, equal to the run's macro power" % (total, len(macros)), flush=True)

    # Write the table
    macros.sort(key=lambda macro: (-macro["bottom"], macro["left"]))
    adder_text = ", ".join("%s mW for %s" % (("%g" % adders[master]), master) for master in sorted({macro["master"] for macro in macros}))
    title = "SRAM macros of the %s" % args.layout
    lines = [
        ".. Generated by flow/macro_table.py from %s, %s, %s, %s and %s. Run the tables target again instead of editing it."
        % (args.def_path, args.skew_fast, args.skew_slow, args.power, args.limits),
        "",
        title,
        "=" * len(title),
        "",
        paragraph("This table is generated by flow/macro_table.py. Positions and orientations come from the routed DEF "
                  "%s, clock leads from the skew reports %s and %s (read from %s), and power from the sign-off power "
                  "report %s. The layout and its skew reports are those of the run %s, and the power report is that of "
                  "the run %s." % (args.def_path, args.skew_fast, args.skew_slow, fast_database or "an unnamed database",
                                   args.power, args.layout_run, args.power_run)),
        "",
        paragraph("Positions are the lower left and upper right corners of each macro in microns. The DEF orientation is "
                  "followed by the LEF one. A lead is the time by which the macro's clock pin is ahead of the mean clock "
                  "arrival at its interface registers, on the flow's extracted wires. The rows run from the north edge to "
                  "the south edge, each from west to east."),
        "",
        paragraph("The power column is the figure that the sign-off run counted for each macro: the macro's Liberty power "
                  "in %s plus the specification's full-load macro power from %s (%s). The table's macro power adds up to "
                  "%.2f mW, which equals the macro power in the run's report %s and is part of its %.1f mW total on the "
                  "bench run %s, mode %s, corner %s. The report lists the DEF above among its inputs, with the same "
                  "checksum. Every power figure is an estimate, because the SRAM Liberty views are typical only."
                  % (args.power, args.limits, adder_text, total, report_path, report["total_mw"], report["run"],
                     report["mode"], report["corner"])),
        "",
    ]
    if fast_summary or slow_summary:
        lines += ["The skew reports' own summaries::", ""]
        lines += ["    %s" % summary for summary in (fast_summary, slow_summary) if summary]
        lines.append("")
    table = []
    for macro in macros:
        table.append([
            macro["name"], macro["master"],
            "%s (%s)" % (macro["orientation"], LEF_ORIENTATIONS[macro["orientation"]]),
            "%.3f, %.3f" % (macro["left"], macro["bottom"]),
            "%.3f, %.3f" % (macro["right"], macro["top"]),
            fast[macro["name"]][1],
            "%.1f" % fast[macro["name"]][0],
            "%.1f" % slow[macro["name"]][0],
            "%.3f" % macro["liberty_mw"],
            "%.1f" % macro["adder_mw"],
            "%.2f" % macro["power_mw"],
        ])
    lines += simple_table(["Instance", "Master", "Orientation", "Lower left (um)", "Upper right (um)", "Interface registers",
                           "Lead FF (ps)", "Lead SS (ps)", "Liberty (mW)", "Full load (mW)", "Power, estimate (mW)"], table)
    lines.append("")
    try:
        with open(args.out, "w") as file:
            file.write("\n".join(lines))
    except OSError as error:
        print("macro table: FAIL cannot write %s: %s" % (args.out, error), flush=True)
        return 2
    print("macro table: wrote %s" % args.out, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
