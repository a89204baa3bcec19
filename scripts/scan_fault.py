#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_fault.py    copy of a netlist with one planted scan fault
# ----------------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys

from netlist import Design, NetlistError, read_liberty, read_netlists
from scan_chains import Broken, Tracer

SHIFT = {"test_mode": 1, "scan_en": 1}
OPEN_NET = "scan_fault_open"


def read_case(path, name, level):
    with open(path) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    for row in rows:
        if row["name"] == name and row["level"] == level:
            return row
    sys.exit("scan fault: no case %s for the %s in %s" % (name, level, path))


def cell_at(tracer, module, chain, bit):
    """Instance that holds scan bit `bit` (from 1 at the scan input) of a chain."""
    try:
        _, elements, _ = tracer.trace("scan_out[%d]" % chain)
    except Broken as fault:
        sys.exit("scan fault: chain %d does not trace before the fault: %s" % (chain, fault))
    flops = [element for element in reversed(elements) if element[2] == "rising"]
    if not 1 <= bit <= len(flops):
        sys.exit("scan fault: chain %d has %d bits, no bit %d" % (chain, len(flops), bit))
    name, _, _, _, frames, instance = flops[bit - 1]
    if frames:
        sys.exit("scan fault: bit %d of chain %d is %s, not a cell of %s" % (bit, chain, name, module))
    return instance


def statement(text, name):
    """Start and end of an instance's statement in the netlist text."""
    plain = re.fullmatch(r"[A-Za-z_][\w$]*", name) is not None
    pattern = (r"\s%s\s*\(" % re.escape(name)) if plain else (r"\s\\%s\s" % re.escape(name))
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit("scan fault: %d statements for instance %s" % (len(matches), name))
    start = matches[0].start()
    return start, text.index(";", start) + 1


SCAN_INPUT = re.compile(r"\.SI\(\s*(.*?)\s*\)(?=\s*[,)])", re.S)


def scan_input(text, name):
    """The scan input's connection as the netlist spells it."""
    start, end = statement(text, name)
    found = SCAN_INPUT.findall(text[start:end])
    if len(found) != 1:
        sys.exit("scan fault: instance %s has %d SI pins" % (name, len(found)))
    return found[0]


def set_scan_input(text, name, net):
    start, end = statement(text, name)
    body = SCAN_INPUT.sub(lambda match: ".SI(%s)" % net, text[start:end])
    return text[:start] + body + text[end:]


def plant(args):
    case = read_case(args.cases, args.name, args.level)
    modules = read_netlists(args.netlist)
    used = {instance.master for module in modules.values() for instance in module.instances}
    design = Design(modules, read_liberty(args.lib, used))
    tracer = Tracer(design, args.top, SHIFT, "clk")

    # The mutated netlist is the file that holds the top module
    source = next(path for path in args.netlist if re.search(r"^module\s+%s\b" % re.escape(args.top),
                                                             open(path).read(), re.M))
    text = open(source).read()
    kind = case["kind"]
    chain = int(case["chain"])
    bit = int(case["bit"])
    cell = cell_at(tracer, args.top, chain, bit)
    own_input = scan_input(text, cell.name)

    if kind == "swap":
        other = int(case["other"])
        partner = cell_at(tracer, args.top, other, bit)
        text = set_scan_input(text, cell.name, scan_input(text, partner.name))
        text = set_scan_input(text, partner.name, own_input)
        expected = [chain, other]
        what = "scan inputs of %s (chain %d) and %s (chain %d) swapped" % (cell.name, chain, partner.name, other)
    elif kind == "open":
        text = set_scan_input(text, cell.name, OPEN_NET)
        start, _ = statement(text, cell.name)
        line = text.rindex("\n", 0, start) + 1
        text = text[:line] + " wire %s;\n" % OPEN_NET + text[line:]
        expected = [chain]
        what = "scan input of %s (chain %d) left open" % (cell.name, chain)
    elif kind == "short":
        following = cell_at(tracer, args.top, chain, bit + 1)
        text = set_scan_input(text, following.name, own_input)
        expected = [chain]
        what = "%s (chain %d) bypassed" % (cell.name, chain)
    else:
        sys.exit("scan fault: unknown kind %s" % kind)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "netlist.v"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "expected"), "w") as handle:
        handle.write(",".join(map(str, expected)) + "\n")
    print("scan fault %s: %s, bit %d, in a copy of %s" % (args.name, what, bit, source))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Plant one scan fault in a copy of a netlist.")
    parser.add_argument("--cases", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.cases] + args.netlist + args.lib:
        if not os.path.exists(path):
            sys.exit("scan fault: no file %s" % path)
    try:
        return plant(args)
    except NetlistError as error:
        sys.exit("scan fault: %s" % error)


if __name__ == "__main__":
    sys.exit(main())
