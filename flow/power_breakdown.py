#!/usr/bin/env python3
"""Power breakdown by unit and kind"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import textwrap
import threading
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_sizes  # noqa: E402

TOLERANCE_PCT = 0.5
TOOL_TIMEOUT_S = 780
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")

# Columns of the main table, in mW
KINDS = [
    ("macro_clock", "SRAM clock pin"),
    ("macro_data", "SRAM data pins"),
    ("macro_leakage", "SRAM leakage"),
    ("macro_adder", "SRAM adder"),
    ("register_clock", "Register clock"),
    ("register_data", "Register data"),
    ("clock_buffers", "Clock buffers"),
    ("clock_gates", "Clock gates"),
    ("clock_root", "Clock mux, ports"),
    ("combinational", "Combinational"),
    ("leakage_SL", "Leakage SLVT"),
    ("leakage_L", "Leakage LVT"),
    ("leakage_R", "Leakage RVT"),
]
CLOCK_TREE = "Clock tree"
PHYSICAL_ROW = "Fill, decap and tap cells"


class Failure(Exception):
    pass


def say(text):
    print("power breakdown: %s" % text, flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure("%s: '%s' is not a number" % (where, text))
    if not math.isfinite(value):
        raise Failure("%s: '%s' is not a finite number" % (where, text))
    return value


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise Failure("%s is not JSON: %s" % (path, error))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure("%s has no figures" % path)
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure("%s lacks the figures %s" % (path, ", ".join(missing)))
    try:
        items = report["checks"]["power"]["items"]
        total = next(item["text"] for item in items if item.get("name") == "total")
    except (KeyError, TypeError, AttributeError, StopIteration):
        raise Failure("%s has no power check with a total item" % path)
    match = re.search(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
    if not match:
        raise Failure("%s: cannot read the power total '%s'" % (path, total))
    inputs = report.get("inputs", {})
    if not isinstance(inputs, dict):
        raise Failure("%s has no list of inputs" % path)
    return {"figures": figures, "verdict": report.get("verdict", "none"), "run": match.group(2),
            "mode": match.group(3), "corner": match.group(4), "inputs": inputs, "total": total}


def read_powers(path):
    """Instance -> (cell, internal, switching, leakage, total) in watts, from a power table"""
    powers = {}
    try:
        with open(path, newline="") as file:
            for number_, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                where = "%s:%d" % (path, number_)
                if number_ == 1:
                    if fields != POWER_COLUMNS:
                        raise Failure("%s: header '%s' is not %s" % (where, line.strip(), " ".join(POWER_COLUMNS)))
                    continue
                if len(fields) != len(POWER_COLUMNS) or not fields[0] or not fields[1]:
                    raise Failure("%s: cannot parse '%s'" % (where, line.rstrip("\n")[:120]))
                values = [number(text, where) for text in fields[2:]]
                if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                    raise Failure("%s: internal, switching and leakage do not add up to the total" % where)
                if fields[0] in powers:
                    raise Failure("%s: instance %s is given twice" % (where, fields[0]))
                powers[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    except UnicodeDecodeError:
        raise Failure("%s is not a text file" % path)
    if not powers:
        raise Failure("%s has no instance" % path)
    return powers


def read_adders(path):
    try:
        with open(path, "rb") as file:
            limits = tomllib.load(file)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise Failure("%s: %s" % (path, error))
    adders = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(adders, dict) or not adders:
        raise Failure("%s has no power.macro_mw figures" % path)
    return {master: number(str(value), "%s power.macro_mw.%s" % (path, master)) for master, value in adders.items()}


def read_power_script(path):
    """Liberty files, database, SPEF and activity of the sign-off's power run, and the files it sources"""
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    settings = {}
    for name, value in re.findall(r"^set ::so::(\w+) (.*)$", text, re.M):
        settings[name] = re.findall(r'"([^"]*)"', value) if value.startswith("[list") else [value.strip('"')]
    missing = [name for name in ("libs", "odb", "spef", "annotate", "here") if not settings.get(name)]
    if missing:
        raise Failure("%s does not set %s" % (path, ", ".join("::so::" + name for name in missing)))
    sourced = re.findall(r"^source (\S+)$", text, re.M)
    ports = [name for name in sourced if not name.startswith("$")]
    if len(ports) != 1:
        raise Failure("%s sources %d port files, expected one" % (path, len(ports)))
    # Take the run's files from the run folder as it is named here, wherever the run wrote them
    written = os.path.dirname(settings["here"][0].rstrip("/"))
    run = os.path.dirname(os.path.dirname(path))

    def local(name):
        return os.path.join(run, name[len(written) + 1:]) if name.startswith(written + "/") else name

    inputs = {
        "libs": [local(name) for name in settings["libs"]],
        "db": local(settings["odb"][0]),
        "spef": local(settings["spef"][0]),
        "activity": local(settings["annotate"][0]),
        "ports": os.path.join(os.path.dirname(path), ports[0]),
    }
    if not inputs["spef"]:
        raise Failure("%s reads no SPEF" % path)
    for name in [*inputs["libs"], inputs["db"], inputs["spef"], inputs["activity"], inputs["ports"]]:
        if not os.path.isfile(name) or not os.access(name, os.R_OK):
            raise Failure("%s names %s, which cannot be read" % (path, name))
    return inputs


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    return sha.hexdigest()


def run_tool(args, inputs, work):
    """First and second power pass in OpenROAD, with the tool's progress lines passed on"""
    environment = dict(os.environ, POWER_WORK=work, POWER_LIBS=" ".join(inputs["libs"]), POWER_DB=inputs["db"],
                       POWER_SPEF=inputs["spef"], POWER_PORTS=inputs["ports"], POWER_ACTIVITY=inputs["activity"])
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    command = [args.tool, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", script]
    log_path = os.path.join(work, "power_breakdown.log")
    for name in ("connections.tsv", "instances.tsv", "clock_pins.tsv", "ports.tsv"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    say("running %s (log %s)" % (" ".join(command), log_path))
    started = time.time()
    finished = False
    try:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise Failure("cannot run %s: %s" % (args.tool, error.strerror))

    # Stop the tool at its time limit, even when it prints nothing
    watchdog = threading.Timer(TOOL_TIMEOUT_S, process.kill)
    watchdog.start()
    try:
        with open(log_path, "w") as log:
            for line in process.stdout:
                log.write(line)
                if line.startswith("power breakdown:") or re.match(r"^(\[ERROR|Error)", line):
                    print(line.rstrip("\n"), flush=True)
                finished = finished or line.startswith("power breakdown: wrote ")
        status = process.wait()
    finally:
        watchdog.cancel()
    if time.time() - started >= TOOL_TIMEOUT_S:
        raise Failure("%s was stopped after %d s" % (args.tool, TOOL_TIMEOUT_S))
    if status != 0 or not finished:
        raise Failure("%s stopped with exit %d before it wrote its tables (see %s)" % (args.tool, status, log_path))
    return time.time() - started


def read_connections(path):
    """Instance -> (cell, [(pin, direction, net, density, duty, origin, clock pin)])"""
    instances = {}
    try:
        with open(path) as file:
            for number_, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                where = "%s:%d" % (path, number_)
                if len(fields) < 2 or (len(fields) - 2) % 7:
                    raise Failure("%s: cannot parse '%s'" % (where, line.rstrip("\n")[:120]))
                pins = []
                for index in range(2, len(fields), 7):
                    pin, direction, net, density, duty, origin, clock = fields[index:index + 7]
                    if direction not in ("input", "output", "bidirect") or clock not in ("0", "1"):
                        raise Failure("%s: cannot parse pin %s" % (where, pin))
                    pins.append((pin, direction, net, number(density, where), number(duty, where), origin, clock == "1"))
                instances[fields[0]] = (fields[1], pins)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    return instances


def read_ports(path):
    ports = {}
    try:
        with open(path) as file:
            for number_, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise Failure("%s:%d: cannot parse '%s'" % (path, number_, line.rstrip("\n")[:120]))
                ports[fields[0]] = (fields[1], number(fields[2], path), number(fields[3], path), fields[4])
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    return ports


def trace_clock(instances, clock_ports, macros):
    """Cells on the clock nets from the clock ports to the register and macro clock pins"""
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, direction, net, density, duty, origin, clock in pins:
            if direction == "input" and net:
                readers.setdefault(net, []).append((name, pin, clock))
    network = set()
    nets = list(clock_ports)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for name, pin, clock in readers.get(net, []):
            cell = instances[name][0]
            if clock and not CLOCK_GATE.match(cell):
                continue
            if CLOCK_GATE.match(cell) and pin != "CLK":
                continue
            if name in macros:
                continue
            network.add(name)
            for other, direction, out_net, *rest in instances[name][1]:
                if direction == "output" and out_net and out_net not in seen:
                    seen.add(out_net)
                    nets.append(out_net)
    return network


def gate_of(name, instances, drivers, network):
    """The clock gate nearest to a register's clock pin, through buffers and inverters, or None"""
    net = next(net for pin, direction, net, density, duty, origin, clock in instances[name][1] if clock)
    for _ in range(200):
        driver = drivers.get(net)
        if driver is None or driver not in network:
            return None
        cell = instances[driver][0]
        if CLOCK_GATE.match(cell):
            return driver
        if not BUFFER.match(cell):
            return None
        net = next(net for pin, direction, net, *rest in instances[driver][1] if direction == "input")
    raise Failure("the clock path of %s is longer than 200 cells" % name)


def unit_rows(instances, network, physical):
    """Row of every instance: its unit by name, the clock tree, else the unit its logic feeds or is fed by"""
    rows = {}
    logic = {}
    for name, (cell, pins) in instances.items():
        if name in physical:
            rows[name] = PHYSICAL_ROW
            continue
        if name in network and unit_sizes.unit_of(name) is None:
            rows[name] = CLOCK_TREE
            continue
        inputs = [net for pin, direction, net, *rest in pins if direction == "input" and net]
        outputs = [net for pin, direction, net, *rest in pins if direction == "output" and net]
        logic[name] = (cell, inputs, outputs)
    units, named = unit_sizes.attribute(logic)
    for name, (unit, copy) in units.items():
        if unit == "Remap slices":
            rows[name] = "Remap slice %s" % copy
        else:
            rows[name] = unit
    return rows, named


def row_order(rows):
    order = ["Input", "Configuration", "Sequencer", "Input pyramid", "Level-0 blend"]
    order += sorted({row for row in rows if row.startswith("Remap slice ")},
                    key=lambda row: int(re.search(r"\d+", row).group()))
    order += ["Level-0 weight", "Level filter", "Collapse", "SRAM wrappers, slices", "SRAM wrappers, S0 to S3",
              CLOCK_TREE, unit_sizes.SHARED, PHYSICAL_ROW]
    unknown = sorted(set(rows) - set(order))
    if unknown:
        raise Failure("instances fall in rows without a place in the table: %s" % ", ".join(unknown))
    return [row for row in order if row in rows]


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.fill(text, width=110, break_long_words=False, break_on_hyphens=False)


def heading(text, mark):
    return [text, mark * len(text), ""]


def signed(value, places=3):
    return "%+.*f" % (places, round(value, places) + 0.0)


def milliwatts(value):
    return "%.3f" % value


def percent(value, places=1):
    return "%.*f" % (places, 100.0 * value)


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's power down by unit and kind.")
    parser.add_argument("run", help="folder of a whole sign-off run, such as build/signoff/ltm")
    parser.add_argument("--def", dest="def_path", help="routed DEF that the run must have read")
    parser.add_argument("--limits", default="signoff/ltm.limits.toml", help="limits file with the full-load macro power")
    parser.add_argument("--design", default="design.json", help="design description that names the clock ports")
    parser.add_argument("--out", default="build/power/breakdown.rst", help="reStructuredText file to write")
    parser.add_argument("--work", help="folder for the tool's tables and log (default: work/RUN beside --out)")
    parser.add_argument("--tool", default="openroad", help="OpenROAD binary")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    started = time.time()
    try:
        return breakdown(args, started)
    except Failure as error:
        print("power breakdown: FAIL %s" % error, flush=True)
        return 2


def breakdown(args, started):
    work = args.work or os.path.join(os.path.dirname(args.out) or ".", "work", os.path.basename(os.path.normpath(args.run)))

    # Read the run's figures and its power table
    report_path = os.path.join(args.run, "report.json")
    table_path = os.path.join(args.run, "power", "instances.tsv")
    say("reading %s and %s" % (report_path, table_path))
    report = read_report(report_path)
    figures = report["figures"]
    signoff = read_powers(table_path)
    adders = read_adders(args.limits)
    macros = {name for name, (cell, *values) in signoff.items() if cell.startswith("fakeram_")}
    without = sorted({signoff[name][0] for name in macros} - set(adders))
    if without:
        raise Failure("%s gives no full-load power for %s" % (args.limits, ", ".join(without)))
    adder_mw = sum(adders[signoff[name][0]] for name in macros)

    # Hold the table and the adders to the run's total
    table_mw = 1e3 * sum(values[4] for values in signoff.values())
    total_mw = table_mw + adder_mw
    error_pct = 100.0 * (total_mw - figures["power_mw"]) / figures["power_mw"]
    say("cells %.3f mW and the full-load adders of %d macros %.3f mW give %.3f mW, the run's power_mw is %.3f mW (%s%%)"
        % (table_mw, len(macros), adder_mw, total_mw, figures["power_mw"], signed(error_pct)))
    if abs(error_pct) > TOLERANCE_PCT:
        raise Failure("the breakdown's total %.3f mW differs from the run's power_mw %.3f mW by %+.3f%%, more than %.1f%%"
                      % (total_mw, figures["power_mw"], error_pct, TOLERANCE_PCT))

    # Find the views, wires and activity that the run's power was computed with
    power_script = os.path.join(args.run, "power", "power.tcl")
    inputs = read_power_script(power_script)
    say("the run's power read %s, %s, %s and %s, with %d Liberty files" % (
        inputs["db"], inputs["spef"], inputs["ports"], inputs["activity"], len(inputs["libs"])))
    if args.def_path:
        stated = report["inputs"].get(args.def_path)
        if digest(args.def_path) != stated:
            raise Failure("the run %s did not read %s as it is now (sha256 %s in the run)" % (
                args.run, args.def_path, stated[:12] if stated else "not given"))
        say("the run read %s as it is now" % args.def_path)
    try:
        with open(args.design) as file:
            clocks = json.load(file)["clocks"]
        clock_ports = [clock["port"] for clock in clocks]
        periods = {clock["port"]: clock["period_ns"] for clock in clocks}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure("cannot read the clock ports from %s: %s" % (args.design, error))

    # Run both passes
    os.makedirs(work, exist_ok=True)
    tool_s = run_tool(args, inputs, work)
    instances = read_connections(os.path.join(work, "connections.tsv"))
    ports = read_ports(os.path.join(work, "ports.tsv"))
    first = read_powers(os.path.join(work, "instances.tsv"))
    second = read_powers(os.path.join(work, "clock_pins.tsv"))
    say("read %d instances, %d first-pass and %d second-pass figures" % (len(instances), len(first), len(second)))

    # Hold the first pass to the run's own table
    if set(first) != set(signoff):
        only = sorted(set(first) ^ set(signoff))
        raise Failure("the first pass and the run's table differ in %d instances, such as %s" % (len(only), only[0]))
    first_mw = 1e3 * sum(values[4] for values in first.values())
    worst = max(signoff, key=lambda name: abs(first[name][4] - signoff[name][4]))
    worst_uw = 1e6 * abs(first[worst][4] - signoff[worst][4])
    say("first pass %.3f mW against the run's %.3f mW (%s%%), %s" % (
        first_mw, table_mw, signed(100.0 * (first_mw - table_mw) / table_mw, 4),
        "largest difference %.4f uW at %s" % (worst_uw, worst) if worst_uw else "no instance differs"))
    if abs(first_mw - table_mw) > TOLERANCE_PCT / 100.0 * table_mw:
        raise Failure("the first pass gives %.3f mW, the run's table %.3f mW" % (first_mw, table_mw))

    # Sort the instances by kind
    physical = {name for name, (cell, pins) in instances.items() if not pins or PHYSICAL.match(cell)}
    registers = {name for name in second if name not in macros and not CLOCK_GATE.match(second[name][0])}
    missing = sorted(macros - set(second))
    if missing:
        raise Failure("the second pass has no figure for the macros %s" % ", ".join(missing))
    network = trace_clock(instances, clock_ports, macros)
    stray = sorted(name for name in network if name in registers)
    if stray:
        raise Failure("the clock trace runs into the register %s" % stray[0])
    gates = {name for name, (cell, pins) in instances.items() if CLOCK_GATE.match(cell)}
    say("%d registers, %d macros, %d clock gates, %d cells on clock nets, %d cells without signal pins" % (
        len(registers), len(macros), len(gates), len(network), len(physical)))

    # Split the power of every instance
    port_nets = set(ports)
    rows, named = unit_rows(instances, network, physical)
    say("%d cells named by unit, the others placed by their connections" % named)
    table = {}
    leakage_cells = {vt: 0 for vt in VT_NAMES}
    clock_check = {"gap": 0.0, "switching": 0.0}
    for name, (cell, internal, switching, leakage, total) in signoff.items():
        if name not in rows:
            raise Failure("instance %s of the run's table is not in the database" % name)
        kinds = table.setdefault(rows[name], {key: 0.0 for key, title in KINDS})
        if name in macros:
            clock = second[name][1]
            kinds["macro_clock"] += 1e3 * clock
            kinds["macro_data"] += 1e3 * (internal - clock + switching)
            kinds["macro_leakage"] += 1e3 * leakage
            kinds["macro_adder"] += adders[cell]
            clock_check["gap"] = max(clock_check["gap"], abs(second[name][3] - leakage))
            clock_check["switching"] = max(clock_check["switching"], second[name][2])
            continue
        vt = VT.search(cell)
        if not vt:
            raise Failure("cell %s of %s has no threshold voltage suffix" % (cell, name))
        kinds["leakage_" + vt.group(1)] += 1e3 * leakage
        if name not in physical:
            leakage_cells[vt.group(1)] += 1
        dynamic = 1e3 * (internal + switching)
        if name in registers:
            clock = second[name][1]
            kinds["register_clock"] += 1e3 * clock
            kinds["register_data"] += dynamic - 1e3 * clock
            clock_check["gap"] = max(clock_check["gap"], abs(second[name][3] - leakage))
            clock_check["switching"] = max(clock_check["switching"], second[name][2])
        elif name in network:
            pins = instances[name][1]
            if CLOCK_GATE.match(cell):
                kinds["clock_gates"] += dynamic
            elif not BUFFER.match(cell) or any(net in port_nets for pin, direction, net, *rest in pins if direction == "input"):
                kinds["clock_root"] += dynamic
            else:
                kinds["clock_buffers"] += dynamic
        else:
            kinds["combinational"] += dynamic
    if clock_check["switching"] > 0 or clock_check["gap"] > 1e-9:
        raise Failure("the second pass left %.3g W of switching or moved the leakage by %.3g W" % (
            clock_check["switching"], clock_check["gap"]))
    say("second pass: no switching left on the stilled pins, and the leakage as in the first pass")

    # Check the macros' clock pins against their Liberty energy
    energies = liberty_clock_energies(inputs["libs"], {signoff[name][0] for name in macros})
    worst_pct = 0.0
    for name in macros:
        density = next(density for pin, direction, net, density, duty, origin, clock in instances[name][1] if pin == "clk")
        expected = energies[signoff[name][0]] * 1e-12 * density
        worst_pct = max(worst_pct, 100.0 * abs(second[name][1] - expected) / expected if expected else 0.0)
    say("macro clock pins agree with their Liberty energy per edge times the pin's toggle rate within %.3f%%" % worst_pct)
    if worst_pct > 1.0:
        raise Failure("a macro clock pin's power differs from its Liberty energy per edge by %.2f%%" % worst_pct)

    # Sum the rows and compare the kinds with the run's own groups
    order = row_order(table)
    sums = {key: sum(table[row][key] for row in order) for key, title in KINDS}
    grand = sum(sums.values())
    clock_tree_mw = sums["clock_buffers"] + sums["clock_gates"] + sums["clock_root"] + 1e3 * sum(
        signoff[name][3] for name in network)
    sequential_mw = sums["register_clock"] + sums["register_data"] + 1e3 * sum(signoff[name][3] for name in registers)
    macro_mw = sums["macro_clock"] + sums["macro_data"] + sums["macro_leakage"] + sums["macro_adder"]
    combinational_mw = grand - clock_tree_mw - sequential_mw - macro_mw
    grand_error = 100.0 * (grand - figures["power_mw"]) / figures["power_mw"]
    say("breakdown total %.3f mW, the run's power_mw %.3f mW (%s%%)" % (grand, figures["power_mw"], signed(grand_error)))
    if abs(grand_error) > TOLERANCE_PCT:
        raise Failure("the breakdown's total %.3f mW differs from the run's power_mw %.3f mW by %+.3f%%" % (
            grand, figures["power_mw"], grand_error))
    comparison = [
        ("Clock tree (with its leakage)", clock_tree_mw, figures["clock_power_mw"], "clock_power_mw"),
        ("Registers (with their leakage)", sequential_mw, figures["sequential_power_mw"], "sequential_power_mw"),
        ("SRAM macros (with the adders)", macro_mw, figures["macro_power_mw"], "macro_power_mw"),
        ("Combinational (with its leakage)", combinational_mw, figures["combinational_power_mw"], "combinational_power_mw"),
        ("Internal, cells", 1e3 * sum(values[1] for values in signoff.values()), figures["internal_power_mw"],
         "internal_power_mw"),
        ("Switching", 1e3 * sum(values[2] for values in signoff.values()), figures["switching_power_mw"],
         "switching_power_mw"),
        ("Leakage", sums["macro_leakage"] + sums["leakage_SL"] + sums["leakage_L"] + sums["leakage_R"],
         figures["leakage_power_mw"], "leakage_power_mw"),
        ("Total", grand, figures["power_mw"], "power_mw"),
    ]

    # Measure the shares of cycles from the activity
    shares = activity_shares(instances, ports, registers, macros, network, gates, rows, order, clock_ports, periods,
                             figures["workload_ns"])

    # Write and print the tables
    lines = document(args, report, inputs, table, order, sums, grand, comparison, macros, signoff, second, adders,
                     len(physical), leakage_cells, shares, energies)
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    try:
        with open(args.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    except OSError as error:
        raise Failure("cannot write %s: %s" % (args.out, error.strerror))
    print("\n".join(lines), flush=True)
    say("wrote %s, the tool took %.0f s and the whole breakdown %.0f s" % (args.out, tool_s, time.time() - started))
    say("PASS total %.3f mW against the run's %.3f mW (%s%%)" % (grand, figures["power_mw"], signed(grand_error)))
    return 0


def liberty_clock_energies(libs, masters):
    """Mean of the rise and fall energy of each macro's clk pin, in pJ, from its Liberty file"""
    energies = {}
    for path in libs:
        if path.endswith(".gz"):
            continue
        try:
            with open(path) as file:
                text = file.read()
        except (OSError, UnicodeDecodeError):
            continue
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        if not cell or cell.group(1) not in masters:
            continue
        pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(?:bus|pin)\s*\(", text, re.S)
        if not pin:
            raise Failure("%s: no clk pin" % path)
        values = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", pin.group(1), re.S)
            if not table:
                raise Failure("%s: no %s on the clk pin" % (path, kind))
            numbers = [float(value) for value in table.group(1).split(",")]
            if max(numbers) - min(numbers) > 1e-9:
                raise Failure("%s: the clk pin's %s depends on the slew" % (path, kind))
            values.append(numbers[0])
        energies[cell.group(1)] = sum(values) / 2
    missing = sorted(masters - set(energies))
    if missing:
        raise Failure("no Liberty file among the run's gives the clk energy of %s" % ", ".join(missing))
    return energies


def activity_shares(instances, ports, registers, macros, network, gates, rows, order, clock_ports, periods, workload_ns):
    """Open share of every clock gate, ce_in share of every macro, and the toggle rates of every register group"""
    annotated = {"user", "vcd", "saif"}
    clock_port = next((port for port in clock_ports if periods.get(port)), None)
    if clock_port not in ports:
        raise Failure("the activity has no figure for the clock port %s" % clock_port)
    direction, clock_density, clock_duty, origin = ports[clock_port]
    if origin not in annotated or clock_density <= 0:
        raise Failure("the clock port %s has no simulated activity (%s, %g)" % (clock_port, origin, clock_density))
    period_s = periods[clock_port] * 1e-9
    edges = clock_density * period_s
    if abs(edges - 2.0) > 0.01:
        raise Failure("the clock port %s toggles %.4f times per %.3f ns period, not twice" % (
            clock_port, edges, periods[clock_port]))
    cycles = workload_ns / periods[clock_port]

    def activity(name, wanted):
        for pin, direction, net, density, duty, origin, clock in instances[name][1]:
            if pin == wanted:
                if origin not in annotated:
                    raise Failure("pin %s of %s has no simulated activity (%s)" % (pin, name, origin))
                return density, duty
        raise Failure("%s has no pin %s" % (name, wanted))

    # Group the registers by the gate nearest to their clock pin
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, direction, net, *rest in pins:
            if direction == "output" and net:
                drivers[net] = name
    groups = {}
    for name in registers:
        groups.setdefault(gate_of(name, instances, drivers, network), []).append(name)
    result = {"gates": [], "macros": [], "cycles": cycles, "clock_port": clock_port, "workload_ns": workload_ns}
    place = {row: index for index, row in enumerate(order)}
    for gate in sorted(gates, key=lambda gate: (place[rows[gate]], gate)):
        density, duty = activity(gate, "GCLK")
        result["gates"].append(group_figures(gate, rows[gate], density / clock_density, groups.pop(gate, []),
                                             instances, rows, clock_density, activity))
    for gate, members in sorted(groups.items(), key=lambda item: str(item[0])):
        if gate is not None:
            raise Failure("registers behind %s, which is not a clock gate" % gate)
        result["gates"].append(group_figures(None, "", 1.0, members, instances, rows, clock_density, activity))
    for name in sorted(macros):
        density, duty = activity(name, "ce_in")
        clock, clock_duty = activity(name, "clk")
        result["macros"].append((name, rows[name], duty, clock / clock_density))
    return result


def group_figures(gate, row, open_share, members, instances, rows, clock_density, activity):
    """Toggle rates per clock cycle of the register outputs in one group"""
    rates = []
    for name in members:
        outputs = [pin for pin, direction, *rest in instances[name][1] if direction == "output"]
        if not outputs:
            raise Failure("register %s has no output pin" % name)
        density, duty = activity(name, outputs[0])
        rates.append(2.0 * density / clock_density)
    counts = {}
    for name in members:
        counts[rows[name]] = counts.get(rows[name], 0) + 1
    return {"gate": gate, "row": row, "open": open_share, "registers": len(members), "rows": counts,
            "mean": sum(rates) / len(rates) if rates else 0.0, "highest": max(rates, default=0.0),
            "sum": sum(rates)}


def document(args, report, inputs, table, order, sums, grand, comparison, macros, signoff, second, adders,
             physical, leakage_cells, shares, energies):
    figures = report["figures"]
    slices = sum(sum(table[row].values()) for row in order if row.startswith("Remap slice "))
    title = "Power breakdown of the sign-off run %s" % args.run
    lines = [".. Generated by flow/power_breakdown.py from the sign-off run in %s (make power-breakdown). Run it again "
             "instead of editing this file." % args.run, ""]
    lines += heading(title, "=")
    lines += [paragraph(
        "The tone mapper's power on the run in %s is %.3f mW (power_mw, verdict %s), at corner %s in mode %s over a "
        "workload of %.1f ns, and the rows below add up to %.3f mW. The run's own per-instance table (power/instances.tsv) "
        "gives every cell's internal, switching and leakage power, and the specification's full-load adder is added to "
        "each SRAM macro. The six remap slices draw %.3f mW together, their SRAM wrappers and macros aside."
        % (args.run, figures["power_mw"], report["verdict"], report["corner"], report["mode"], figures["workload_ns"],
           grand, slices)), ""]
    lines += [paragraph(
        "The split of the register and macro power into the clock pin and the rest comes from a second power pass in "
        "OpenROAD on the same database (%s), SPEF (%s), %d Liberty files, port loads (%s) and pin activity (%s) as the "
        "run.%s In that pass every pin of a register or macro except its clock pin is given zero toggle density and keeps "
        "its own duty, so that what remains of the cell's internal power is the energy of its clock pin. The macro "
        "figures agree with the Liberty clk energy per edge (%s) times the pin's toggle rate." % (
            inputs["db"], inputs["spef"], len(inputs["libs"]), inputs["ports"], inputs["activity"],
            " The run built that database from %s." % args.def_path if args.def_path else "",
            ", ".join("%.3f pJ for %s" % (energy, master) for master, energy in sorted(energies.items())))), ""]

    # Power by unit and kind
    lines += heading("Power by unit and kind", "-")
    lines += [paragraph(
        "Figures are in mW. A unit's row holds the cells named by its instance path, and the unnamed cells that "
        "synthesis and the layout added are placed in the unit that their logic feeds, else in the unit that feeds "
        "them. The clock tree row holds the unnamed cells on clock nets (buffers, inverters, the clock mux and the port "
        "buffers), while each clock gate stays in its unit. The register, clock and combinational columns leave out "
        "leakage, which is in the leakage columns by threshold voltage. The last row holds the {:,} fill, decap and "
        "tap cells, with {:.3f} mW.".format(physical, sum(table.get(PHYSICAL_ROW, {}).values()))), ""]
    header = ["Unit"] + [title for key, title in KINDS] + ["Total"]
    body = []
    for row in order:
        values = [table[row][key] for key, title in KINDS]
        body.append([row] + [milliwatts(value) for value in values] + [milliwatts(sum(values))])
    body.append(["Total"] + [milliwatts(sums[key]) for key, title in KINDS] + [milliwatts(grand)])
    lines += simple_table(header, body) + [""]

    # Kinds against the run's groups
    lines += heading("Kinds against the run's figures", "-")
    body = [[name, milliwatts(value), milliwatts(stated), figure] for name, value, stated, figure in comparison]
    lines += simple_table(["Kind", "Breakdown (mW)", "Run (mW)", "Run's figure"], body) + [""]

    # SRAM macros
    lines += heading("SRAM macros", "-")
    body = []
    columns = [0.0] * 5
    for name in sorted(macros, key=lambda name: (signoff[name][0], name)):
        cell, internal, switching, leakage, total = signoff[name]
        clock = second[name][1]
        values = [1e3 * clock, 1e3 * (internal - clock + switching), 1e3 * leakage, adders[cell]]
        values.append(sum(values))
        columns = [column + value for column, value in zip(columns, values)]
        body.append([name, cell] + [milliwatts(value) for value in values])
    body.append(["Total", ""] + [milliwatts(column) for column in columns])
    lines += simple_table(["Instance", "Master", "Clock pin (mW)", "Data pins (mW)", "Leakage (mW)",
                           "Full-load adder (mW)", "Total (mW)"], body) + [""]

    # Leakage by threshold voltage
    lines += heading("Leakage by threshold voltage", "-")
    leakage_total = sums["leakage_SL"] + sums["leakage_L"] + sums["leakage_R"] + sums["macro_leakage"]
    body = []
    for vt, name in VT_NAMES.items():
        value = sums["leakage_" + vt]
        body.append([name, "{:,}".format(leakage_cells[vt]), milliwatts(value), percent(value / leakage_total)])
    body.append(["SRAM macros", str(len(macros)), milliwatts(sums["macro_leakage"]),
                 percent(sums["macro_leakage"] / leakage_total)])
    body.append(["Total", "", milliwatts(leakage_total), "100.0"])
    lines += simple_table(["Threshold voltage", "Cells", "Leakage (mW)", "Share (%)"], body) + [""]

    # Shares of cycles
    lines += heading("Shares of cycles", "-")
    lines += [paragraph(
        "The activity that the run's power used gives each pin a toggle density and a duty, that is, its toggle count "
        "and its time high over the workload of %.1f ns (%.0f cycles of %s), as a SAIF file would. No trace of values "
        "by cycle is kept. A clock gate's open share is its GCLK toggle count over that of %s, which equals the ratio "
        "of rising edges to within one edge. A macro's ce_in share is the pin's time high over the workload time. For "
        "a register group, the registers behind one clock gate or behind the ungated clock, only each bit's toggle "
        "count is known. The table gives the mean and the highest toggle rate of a bit per cycle, and the share of "
        "cycles in which the group's contents change lies between the highest bit's rate and the sum of all bits' "
        "rates (capped at 100%%)." % (shares["workload_ns"], shares["cycles"], shares["clock_port"],
                                      shares["clock_port"])), ""]

    # Gates and registers summed by unit
    by_row = {}
    for group in shares["gates"]:
        for row, count in group["rows"].items():
            entry = by_row.setdefault(row, {"gates": 0, "gated": 0, "ungated": 0, "open": 0.0, "edges": 0.0})
            entry["gated" if group["gate"] else "ungated"] += count
            entry["edges"] += group["open"] * count
        if group["gate"]:
            entry = by_row.setdefault(group["row"], {"gates": 0, "gated": 0, "ungated": 0, "open": 0.0, "edges": 0.0})
            entry["gates"] += 1
            entry["open"] += group["open"]
    body = []
    for row in order:
        if row in by_row:
            entry = by_row[row]
            registers = entry["gated"] + entry["ungated"]
            body.append([row, str(entry["gates"]), "{:,}".format(entry["gated"]), "{:,}".format(entry["ungated"]),
                         percent(entry["open"] / entry["gates"], 2) if entry["gates"] else "",
                         percent(entry["edges"] / registers, 2) if registers else ""])
    lines += [paragraph("Clock gates and registers by unit. The last column is the share of clock edges that reach "
                        "the unit's registers, the ungated ones counted at 100%."), ""]
    lines += simple_table(["Unit", "Clock gates", "Gated registers", "Ungated registers", "Mean open share (%)",
                           "Edges at registers (%)"], body) + [""]

    lines += ["SRAM macros. The clock pin column is the pin's toggle count over the clock port's.", ""]
    body = [[name, row, percent(duty, 2), percent(clock, 2)] for name, row, duty, clock in shares["macros"]]
    lines += simple_table(["SRAM macro", "Unit", "ce_in high (%)", "Clock pin (%)"], body) + [""]

    lines += [paragraph("Register groups. A bit rate is the toggle count of a register output over the workload's "
                        "cycles. The last column is the range in which the share of cycles with any change in the "
                        "group lies."), ""]
    body = []
    for group in shares["gates"]:
        low = group["highest"]
        high = min(1.0, group["sum"])
        body.append([group["gate"] or "ungated clock", group["row"] or "several", "{:,}".format(group["registers"]),
                     percent(group["open"], 2), "%.4f" % group["mean"], "%.4f" % group["highest"],
                     "%s to %s" % (percent(low, 2), percent(high, 2)) if group["registers"] else "no register"])
    lines += simple_table(["Clock gate", "Unit", "Registers", "Open (%)", "Mean bit rate", "Highest bit rate",
                           "Contents change (%)"], body) + [""]

    # What is exact and what is estimated
    lines += heading("What is exact and what is estimated", "-")
    lines += [paragraph(
        "The total, the split by unit and the split into internal, switching and leakage power are the run's own "
        "figures from OpenROAD's power engine, regrouped. The clock pin figures come from the second pass and are "
        "exact for the activity and Liberty views that the run used. The attribution of unnamed cells to units "
        "follows their connections and is a choice, not a measurement. The SRAM power is an estimate, because the "
        "macro Liberty views are typical only and the full-load adder is the specification's figure, not a "
        "simulation. The activity comes from a simulation without cell delays, so glitches are not counted. The "
        "share of cycles in which a register group changes is bounded, not measured, because the activity holds "
        "toggle counts and not the values in each cycle."), ""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
