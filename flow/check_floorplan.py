#!/usr/bin/env python3
"""Floorplan, scan and layout check"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"^([A-Z_]+)\s*=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Unreadable("no %s section" % name)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise Unreadable(str(error))
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise Unreadable("%s has no units or die area" % path)
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale, (y + max(count_y, 1) * max(step_y, 1)) / self.scale))

        self.components = {}
        self.raw_locations = {}
        self.raw_rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
            self.raw_rows.append(tuple(int(value) for value in match.groups()))
        for statement in section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, place.group(4))
                self.raw_locations[unescape(words[1])] = (int(place.group(2)), int(place.group(3)))
            self.components[unescape(words[1])] = (words[2], location)

        self.pins = {}
        for statement in section(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[unescape(words[1])] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        self.nets = {}
        for statement in section(text, "NETS"):
            body = statement.split("+", 1)[0]
            words = body.split()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            self.nets[unescape(words[1])] = [(unescape(owner), pin) for owner, pin in connections]
        nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets.group(1)))

    def core(self, margin):
        if not self.rows:
            raise Unreadable("no rows")
        return (self.die[0] + margin, self.die[1] + margin, self.die[2] - margin, self.die[3] - margin)


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failures += 1


def is_macro(master):
    return master.startswith("fakeram")


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def box(design, sizes, name):
    master, location = design.components[name]
    if location is None:
        raise Unreadable("%s is not placed" % name)
    width, height = sizes[master]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def check_utilization(check, design, sizes, settings):
    core = design.core(float(settings["CORE_MARGIN"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, _ in design.components.values():
        if is_physical(master):
            continue
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        area += sizes[master][0] * sizes[master][1]
    target = float(settings["CORE_UTILIZATION"])
    utilization = 100.0 * area / core_area
    check.item("utilization", abs(utilization - target) <= 1.0,
               "%.1f%% of a %.1f x %.1f um core at the floorplan, target %.0f%%" % (utilization, core[2] - core[0], core[3] - core[1], target))
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    target = float(settings["CORE_ASPECT"])
    check.item("aspect", abs(aspect / target - 1) <= 0.05, "%.2f:1, target %.0f:1" % (aspect, target))


def check_macros(check, design, sizes, settings):
    core = design.core(float(settings["CORE_MARGIN"]))
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["SLICE_CHANNEL"])
    slices = {}
    stores = {}
    boxes = {}
    for name, (master, location) in design.components.items():
        if not is_macro(master):
            continue
        boxes[name] = box(design, sizes, name)
        slice_match = re.search(r"g_slice\[(\d+)\]\.u_slice\.u_sram_([ab])\.", name)
        store_match = re.search(r"u_sram_s(\d)\.", name)
        if slice_match:
            slices.setdefault(int(slice_match.group(1)), {})[slice_match.group(2)] = name
        elif store_match:
            stores[int(store_match.group(1))] = name
        else:
            check.item("macros", False, "%s is neither a slice macro nor a line store" % name)
    if not boxes:
        raise Unreadable("no macros")

    # Orientation and the north row
    misses = []
    top = max(box[3] for box in (boxes[name] for pair in slices.values() for name in pair.values()))
    previous_right = None
    for index in sorted(slices):
        pair = slices[index]
        if set(pair) != {"a", "b"}:
            misses.append("slice %d lacks a macro" % index)
            continue
        a, b = boxes[pair["a"]], boxes[pair["b"]]
        if design.components[pair["a"]][1][2] != "FN" or design.components[pair["b"]][1][2] != "N":
            misses.append("slice %d is not A mirrored (FN) against B (N)" % index)
        if not (a[2] < b[0] and abs(b[0] - a[2] - channel) <= 1.0):
            misses.append("slice %d has a channel of %.1f um" % (index, b[0] - a[2]))
        for macro in (a, b):
            if abs(macro[3] - top) > 0.5 or abs(macro[3] - core[3]) > 0.5:
                misses.append("slice %d is not in the row along the north edge" % index)
        if previous_right is not None and a[0] < previous_right - 0.01:
            misses.append("slice %d is not east of slice %d" % (index, index - 1))
        previous_right = b[2]
    check.item("slice macros", not misses and len(slices) > 0,
               "; ".join(misses) if misses else "%d slices in one north row, A mirrored against B, west to east" % len(slices))

    misses = []
    if sorted(stores) != [0, 1, 2, 3]:
        misses.append("line stores S0 to S3 not all found")
    else:
        centre = (core[0] + core[2]) / 2
        for index, name in stores.items():
            if abs(boxes[name][1] - core[1]) > 0.5:
                misses.append("S%d is not on the south edge" % index)
        if not max(boxes[stores[index]][2] for index in (0, 1, 2)) < boxes[stores[3]][0]:
            misses.append("S0 to S2 are not west of S3")
        if abs((boxes[stores[3]][0] + boxes[stores[3]][2]) / 2 - centre) > (boxes[stores[3]][2] - boxes[stores[3]][0]):
            misses.append("S3 is not at the centre")
    check.item("line store macros", not misses, "; ".join(misses) if misses else "S0 to S2 south-west, S3 south-centre")

    # Overlaps and keep-outs
    names = sorted(boxes)
    overlaps = [(first, second) for position, first in enumerate(names) for second in names[position + 1:]
                if boxes[first][0] < boxes[second][2] - 0.001 and boxes[second][0] < boxes[first][2] - 0.001
                and boxes[first][1] < boxes[second][3] - 0.001 and boxes[second][1] < boxes[first][3] - 0.001]
    intrusions = []
    for name, (master, location) in design.components.items():
        if is_macro(master) or location is None:
            continue
        cell = box(design, sizes, name)
        for macro_name, macro in boxes.items():
            if (cell[0] < macro[2] + halo - 0.001 and macro[0] - halo + 0.001 < cell[2]
                    and cell[1] < macro[3] + halo - 0.001 and macro[1] - halo + 0.001 < cell[3]):
                intrusions.append("%s in the keep-out of %s" % (name, macro_name))
                break
    outside = [name for name in names if boxes[name][0] < core[0] - 0.5 or boxes[name][1] < core[1] - 0.5
               or boxes[name][2] > core[2] + 0.5 or boxes[name][3] > core[3] + 0.5]
    check.item("macro overlap", not overlaps and not outside,
               "%d overlapping pairs, %d macros outside the core%s" % (len(overlaps), len(outside), (": " + ", ".join(outside[:3])) if outside else ""))
    check.item("macro keep-outs", not intrusions,
               "; ".join(intrusions[:5]) if intrusions else "no cell within %.1f um of a macro" % halo)


def check_pins(check, design):
    west, east = design.die[0], design.die[2]
    misses = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            misses.append("%s is not placed" % name)
            continue
        x, y = pin["location"]
        wanted = "east" if name.startswith(("m_axis_", "scan_out")) else "west"
        side = ("west" if abs(x - west) < 0.5 else "east" if abs(x - east) < 0.5
                else "south" if abs(y - design.die[1]) < 0.5 else "north" if abs(y - design.die[3]) < 0.5 else "inner")
        if side != wanted:
            misses.append("%s on the %s edge, wanted %s" % (name, side, wanted))
    signals = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    check.item("pin sides", not misses and signals,
               "; ".join(misses[:8]) if misses else "%d pins, output stream and scan outputs east, the rest west" % len(signals))


def check_chains(check, design, settings):
    wanted = int(settings["SCAN_CHAINS"])
    masters = {name: master for name, (master, _) in design.components.items()}
    loads = {}
    ports = {}
    drives = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                ports[pin] = net
            else:
                loads.setdefault(net, []).append((owner, pin))
                drives[(owner, pin)] = net
    flops = [name for name, master in masters.items() if master.startswith("SDFH")]

    def follow(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                master = masters.get(owner, "")
                if pin == "SI" and master.startswith("SDFH"):
                    found.append(owner)
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    output = drives.get((owner, "Y"))
                    if output:
                        queue.append(output)
            for port, port_net in ports.items():
                if port_net == current and port.startswith("scan_out"):
                    found.append("PIN " + port)
        return found

    lengths = []
    chained = set()
    misses = []
    for chain in range(wanted):
        start = ports.get("scan_in[%d]" % chain)
        if start is None:
            misses.append("scan_in[%d] drives nothing" % chain)
            continue
        length, net, end = 0, start, None
        while True:
            reached = follow(net)
            if len(reached) != 1:
                misses.append("chain %d branches or breaks after %d flops (%s)" % (chain, length, ", ".join(reached[:3]) or "nothing"))
                break
            if reached[0].startswith("PIN "):
                end = reached[0][4:]
                break
            flop = reached[0]
            if flop in chained:
                misses.append("chain %d loops at %s" % (chain, flop))
                break
            chained.add(flop)
            length += 1
            net = drives.get((flop, "QN"))
            if net is None:
                misses.append("chain %d stops at %s" % (chain, flop))
                break
        if end is not None:
            if end != "scan_out[%d]" % chain:
                misses.append("chain %d ends at %s" % (chain, end))
            lengths.append(length)
    unchained = len(flops) - len(chained)
    if unchained:
        misses.append("%d scan flops on no chain" % unchained)
    if len(lengths) == wanted and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > 0.05:
            misses.append("lengths %d to %d differ by %.1f%%" % (min(lengths), max(lengths), 100 * spread))
    elif not misses:
        misses.append("only %d of %d chains traced" % (len(lengths), wanted))
    check.item("scan chains", not misses,
               "; ".join(misses[:6]) if misses else "%d chains of %d to %d flops, west to east" % (wanted, min(lengths), max(lengths)))


def check_layers(check, design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    number = lambda layer: int(layer[1:]) if re.match(r"^M\d+$", layer) else None
    misses = []
    if number(high) != 7:
        misses.append("top signal layer is %s, not M7" % (high or "unset"))
    if number(low) is None or not 1 <= number(low) <= number(high or "M0"):
        misses.append("bottom signal layer is %s" % (low or "unset"))
    high_pins = [name for name, pin in design.pins.items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and (number(pin["layer"]) or 99) > 7]
    if high_pins:
        misses.append("signal pins above M7: %s" % ", ".join(high_pins[:5]))
    high_wires = sorted(layer for layer in design.routed_layers if number(layer) > 7)
    if high_wires:
        misses.append("signal wires on %s" % ", ".join(high_wires))
    check.item("routing layers", not misses, "; ".join(misses) if misses else "signals on %s to %s" % (low, high))


def netlist_cells(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Unreadable(str(error))
    cells = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M)
    cells = [cell for cell in cells if cell not in ("module", "input", "output", "wire", "assign")]
    if not cells:
        raise Unreadable("%s has no cell instances" % path)
    return cells


def check_withdrawn(check, label, masters, withdrawn, pattern):
    found = sorted({master for master in masters if master in withdrawn or pattern.search(master)})
    count = sum(1 for master in masters if master in withdrawn or pattern.search(master))
    check.item("withdrawn cells in the %s" % label, count == 0,
               "%d instances of %s" % (count, ", ".join(found[:6])) if count else "none in %d instances" % len(masters))


def check_slvt(check, design, settings):
    cells = [master for master, _ in design.components.values() if not is_macro(master) and not is_physical(master)]
    if not cells:
        raise Unreadable("no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    limit = float(settings["SLVT_SHARE_MAX"])
    share = 100.0 * slvt / len(cells)
    check.item("slvt share", share <= limit, "%.1f%% of %d cells, limit %.0f%%" % (share, len(cells), limit))


def check_gaps(check, design, sizes):
    """Count the row gaps that no filler can close: one site wide, or filled by the withdrawn one-site filler."""
    rows = {}
    for x, y, count, step in design.raw_rows:
        rows.setdefault(y, []).append((x, x + count * step, step))
    if not rows:
        raise Unreadable("no rows")
    occupied = {}
    for name, (master, _) in design.components.items():
        if name not in design.raw_locations or is_macro(master):
            continue
        if master not in sizes:
            raise Unreadable("no LEF size for %s" % master)
        x, y = design.raw_locations[name]
        occupied.setdefault(y, []).append((x, x + round(sizes[master][0] * design.scale)))
    single = []
    open_sites = 0
    for y, segments in rows.items():
        cells = sorted(occupied.get(y, []))
        for start, end, step in segments:
            position = start
            for left, right in cells:
                if right <= start or left >= end:
                    continue
                if left > position:
                    width = (left - position) // step
                    open_sites += width
                    if width == 1:
                        single.append((position / design.scale, y / design.scale))
                position = max(position, right)
            if end > position:
                width = (end - position) // step
                open_sites += width
                if width == 1:
                    single.append((position / design.scale, y / design.scale))
    half_fillers = sum(1 for master, _ in design.components.values() if master.startswith("FILLERxp5"))
    check.item("one-site gaps", not single and not half_fillers,
               "%d one-site gaps%s, %d FILLERxp5, %d open sites in all" % (
                   len(single), " (first at %.3f, %.3f um)" % single[0] if single else "", half_fillers, open_sites))


def check_gating(check, design, settings):
    masters = {name: master for name, (master, _) in design.components.items()}
    loads = {}
    drives = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner != "PIN":
                loads.setdefault(net, []).append((owner, pin))
                drives[(owner, pin)] = net
    flops = [name for name, master in masters.items() if master.startswith(("SDF", "DFF"))]
    if not flops:
        raise Unreadable("no flops")
    gated = set()
    for name, master in masters.items():
        if not master.startswith("ICG"):
            continue
        queue = [drives.get((name, "GCLK"))]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                load = masters.get(owner, "")
                if pin == "CLK" and load.startswith(("SDF", "DFF")):
                    gated.add(owner)
                elif pin == "A" and load.startswith(("BUF", "INV", "CKINV")):
                    queue.append(drives.get((owner, "Y")))
    share = 100.0 * len(gated) / len(flops)
    floor = float(settings["GATED_SHARE_MIN"])
    check.item("clock gating", share >= floor,
               "%d of %d flops behind %d clock gates (%.1f%%), floor %.0f%%" % (
                   len(gated), len(flops), sum(1 for master in masters.values() if master.startswith("ICG")), share, floor))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed and a routed design to the floorplan, scan and layout targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--withdrawn", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", help="routed and filled DEF, for the layout targets")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_config(args.config)
        for key in ("CORE_UTILIZATION", "CORE_ASPECT", "CORE_MARGIN", "MACRO_HALO", "SLICE_CHANNEL", "SCAN_CHAINS", "WITHDRAWN_CELLS"):
            if key not in settings:
                raise Unreadable("%s lacks %s" % (args.config, key))
        pattern = re.compile(settings["WITHDRAWN_CELLS"])
        with open(args.withdrawn) as file:
            withdrawn = set(file.read().split())
        if not withdrawn:
            raise Unreadable("%s lists no cells" % args.withdrawn)
        sizes = read_lef_sizes(args.lef)
        print("reading %s and %s" % (args.floorplan, args.placed), flush=True)
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)

        check_utilization(check, floorplan, sizes, settings)
        check_macros(check, placed, sizes, settings)
        check_pins(check, placed)
        check_chains(check, placed, settings)
        check_layers(check, placed, settings)
        check_withdrawn(check, "synthesized netlist", netlist_cells(args.synth), withdrawn, pattern)
        check_withdrawn(check, "placed design", [master for master, _ in placed.components.values()], withdrawn, pattern)
        if args.final:
            for key in ("SLVT_SHARE_MAX", "GATED_SHARE_MIN"):
                if key not in settings:
                    raise Unreadable("%s lacks %s" % (args.config, key))
            print("reading %s" % args.final, flush=True)
            final = Def(args.final)
            check_slvt(check, final, settings)
            check_gaps(check, final, sizes)
            check_withdrawn(check, "final netlist", [master for master, _ in final.components.values()], withdrawn, pattern)
            check_layers(check, final, settings)
            check_chains(check, final, settings)
            check_gating(check, final, settings)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print("FAIL unreadable input: %s" % error, flush=True)
        return 2

    print("%d items failed" % check.failures if check.failures else "all items passed", flush=True)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
