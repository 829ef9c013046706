#!/usr/bin/env python3
"""Scan netlist with a broken link, two swapped flops and, on request, a macro enabled in shift"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def parse(text):
    cells = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
        cells.append({"master": match[1], "name": match[2], "pins": pins, "span": match.span(3)})
    return cells


def trace(cells, chain, steps):
    """Follow a chain from its scan input through flops and any buffer or inverter on the way"""
    by_input = {}
    for cell in cells:
        if cell["master"].startswith("SDFH"):
            by_input.setdefault(cell["pins"].get("SI"), []).append(cell)
        elif re.match(r"(BUF|INV|CKINV|HB)", cell["master"]):
            by_input.setdefault(cell["pins"].get("A"), []).append(cell)
    net = f"scan_in[{chain}]"
    flops = []
    while len(flops) < steps:
        found = [cell for cell in by_input.get(net, []) if cell["master"].startswith("SDFH")]
        if found:
            flops.append(found[0])
            net = found[0]["pins"]["QN"]
            continue
        through = by_input.get(net, [])
        if not through:
            sys.exit(f"chain {chain} cannot be traced past {net}")
        net = through[0]["pins"]["Y"]
    return flops


def replace_pin(text, cell, pin, net):
    # an escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    start, end = cell["span"]
    body = text[start:end]
    body, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, lambda _: f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"pin {pin} of {cell['name']} not found")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--broken", type=int, default=2, help="chain whose link is cut")
    parser.add_argument("--swap", type=int, nargs=2, default=(5, 6), help="chains that trade a flop")
    parser.add_argument("--macro", action="store_true",
                        help="also drive the first macro's ce_in from a flop of chain 0, so that it is enabled in shift")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = parse(text)

    # Cut chain 2 after its 100th flop by tying the next scan input low
    broken = trace(cells, args.broken, 101)[100]
    edits = [(broken, "SI", "1'b0")]
    print(f"chain {args.broken}: scan input of flop 101, {broken['name']}, tied low")

    # Trade scan inputs between flop 200 of one chain and flop 400 of another, so that
    # the chains exchange their tails and their lengths change by 200 either way
    first = trace(cells, args.swap[0], 200)[199]
    second = trace(cells, args.swap[1], 400)[399]
    edits.append((first, "SI", second["pins"]["SI"]))
    edits.append((second, "SI", first["pins"]["SI"]))
    print(f"chain {args.swap[0]} flop 200 ({first['name']}) and chain {args.swap[1]} flop 400 "
          f"({second['name']}) trade scan inputs")

    # Drive a macro's enable from the output of flop 10 of chain 0
    if args.macro:
        macro = next((cell for cell in cells if cell["master"].startswith("fakeram_")), None)
        if macro is None:
            sys.exit("no macro in the netlist")
        flop = trace(cells, 0, 10)[9]
        edits.append((macro, "ce_in", flop["pins"]["QN"]))
        print(f"macro {macro['name']}: ce_in driven by chain 0 flop 10, {flop['name']}")

    # edit from the end of the file so that earlier spans stay valid
    for cell, pin, net in sorted(edits, key=lambda edit: edit[0]["span"][0], reverse=True):
        text = replace_pin(text, cell, pin, net)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
