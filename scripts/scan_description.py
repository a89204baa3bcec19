#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_description.py    scan chain description from the routed netlists
# ----------------------------------------------------------------------------
import argparse
import csv
import hashlib
import os
import sys

from netlist import CONSTANTS, Design, NetlistError, read_liberty, read_netlists
from scan_chains import Broken, Tracer

SHIFT = {"test_mode": 1, "scan_en": 1}
CAPTURE = {"test_mode": 1, "scan_en": 0}
MISSION = {"test_mode": 0, "scan_en": 0}

KINDS = {"rising": "flop", "falling": "falling-edge flop", "latch": "lockup latch"}


class ClockWalker(Tracer):
    """Clock gates on the way from a clock pin back to its port."""

    def __init__(self, *args):
        super().__init__(*args)
        self.gate_memo = {}

    def gates(self, frames, net):
        key = (self.path(frames), net)
        if key not in self.gate_memo:
            self.gate_memo[key] = self._gates(frames, net)
        return self.gate_memo[key]

    def _gates(self, frames, net):
        module = self.module(frames)
        driver = self.design.drivers[module.name].get(net)
        if driver is None:
            if not frames:
                return ()
            return self.gates(frames[:-1], self.pin_net(frames[-1], net))
        if driver[0] == "assign":
            return self.gates(frames, driver[1])
        _, instance, pin, pin_bit = driver
        if instance.master in self.design.modules:
            return self.gates(frames + (instance,), pin_bit)
        cell = self.design.cells[instance.master]
        if cell.clock_gate:
            upstream = self.gates(frames, self.pin_net(instance, cell.clock_pins[0]))
            return ((frames, instance),) + upstream
        function = self.function(cell.functions[pin])
        follow = function.follows(*self.inputs(frames, instance, function))
        return self.gates(frames, self.pin_net(instance, follow[0]))

    def tie(self, frames, net):
        """Source of a net through buffers and inverters: a port, a constant
        or the cell where the walk stops."""
        inverted = False
        while True:
            if net in CONSTANTS:
                return "%s%s" % ("!" if inverted else "", net)
            module = self.module(frames)
            driver = self.design.drivers[module.name].get(net)
            if driver is None:
                if not frames:
                    return "%sport %s" % ("!" if inverted else "", net)
                net, frames = self.pin_net(frames[-1], net), frames[:-1]
                continue
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, pin_bit = driver
            if instance.master in self.design.modules:
                frames, net = frames + (instance,), pin_bit
                continue
            cell = self.design.cells.get(instance.master)
            follow = None
            if cell is not None and pin in cell.functions and not cell.storage and not cell.clock_gate:
                function = self.function(cell.functions[pin])
                if len(function.names) == 1:
                    follow = function.follows({})
            if follow is None:
                return "%scell %s (%s)" % ("!" if inverted else "", self.path(frames, instance.name),
                                           instance.master)
            inverted ^= follow[1]
            net = self.pin_net(instance, follow[0])


def clock_pin(tracer, storage):
    text = storage.attributes.get("clocked_on") or storage.attributes.get("enable")
    follow = tracer.function(text).follows({})
    if follow is None:
        raise Broken("clock %r not read" % text)
    return follow[0]


def placements(path, names):
    """Placed origin in micrometres of the named components of a DEF."""
    wanted = set(names)
    found = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) > 1 and words[0] == "-" and words[1].replace("\\", "") in wanted:
                at = words.index("(")
                found[words[1].replace("\\", "")] = (int(words[at + 1]) / scale, int(words[at + 2]) / scale)
    missing = wanted - set(found)
    if scale is None or missing:
        raise NetlistError("%s: no placement for %s" % (path, ", ".join(sorted(missing)[:5]) or "any cell"))
    return found


def ranges(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = None
    for number in numbers + [None]:
        if previous is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            parts.append(str(start) if start == previous else "%d-%d" % (start, previous))
        start = previous = number
    return " ".join(parts)


def describe(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit("scan description: no module %s in %s" % (args.top, " ".join(args.netlist)))
    used = {instance.master for module in modules.values() for instance in module.instances}
    design = Design(modules, read_liberty(args.lib, used))
    top = modules[args.top]

    shift = ClockWalker(design, args.top, SHIFT, args.clock)
    capture = Tracer(design, args.top, CAPTURE, args.clock)
    mission = Tracer(design, args.top, MISSION, args.clock)

    outputs = sorted(top.bits(args.scan_out), key=lambda bit: int(bit.split("[")[1][:-1]))
    rows = []
    chains = []
    gates = {}
    for chain, output in enumerate(outputs):
        scan_in = "%s[%d]" % (args.scan_in, chain)
        try:
            source, elements, inverted = shift.trace(output)
            if source != scan_in:
                raise Broken("starts at %s" % source)
        except Broken as fault:
            sys.exit("scan description: chain %d (%s) is broken: %s" % (chain, output, fault))

        bit = 0
        latches = []
        falling = []
        domains = {}
        chain_gates = set()
        for order, (name, master, edge, data_to_out, frames, instance) in enumerate(reversed(elements), 1):
            cell = design.cells[master]
            for control in ("clear", "preset"):
                if control in cell.storage.attributes:
                    held = capture.function(cell.storage.attributes[control])
                    if held.evaluate(*capture.inputs(frames, instance, held)) != 0:
                        sys.exit("scan description: %s: %s not held off in capture" % (name, control))
            clock_net = shift.pin_net(instance, clock_pin(shift, cell.storage))
            domain, _ = mission.clock_of(frames, clock_net)
            domains[domain] = domains.get(domain, 0) + 1
            under = shift.gates(frames, clock_net)
            gate_names = [shift.path(gate_frames, gate.name) for gate_frames, gate in under]
            for (gate_frames, gate), gate_name in zip(under, gate_names):
                entry = gates.setdefault(gate_name, {"frames": gate_frames, "instance": gate,
                                                     "chains": set(), "cells": 0})
                entry["chains"].add(chain)
                entry["cells"] += 1
            chain_gates.update(gate_names)
            if edge == "rising":
                bit += 1
            elif edge == "latch":
                latches.append((name, bit))
            else:
                falling.append((name, bit))
            rows.append([chain, order, bit if edge == "rising" else "", name, master, KINDS[edge], domain,
                         int(inverted ^ data_to_out), " ".join(gate_names)])
        chains.append({"chain": chain, "scan_in": scan_in, "scan_out": output, "length": bit,
                       "inverted": int(inverted), "latches": latches, "falling": falling,
                       "domains": domains, "gates": len(chain_gates)})

    # Lockup cells of the top level, with their place
    lockups = [name for entry in chains for name, _ in entry["latches"] + entry["falling"]]
    places = placements(args.def_file, [name for name in lockups if "/" not in name]) if args.def_file else {}

    def lockup_text(name, bit, falling):
        text = "%s after bit %d" % (name, bit)
        if name in places:
            text += " at (%.3f, %.3f)" % places[name]
        return text + (", falling edge" if falling else "")

    # Clock gates: test enable and its value in shift and capture
    gate_rows = []
    for name in sorted(gates):
        entry = gates[name]
        frames, instance = entry["frames"], entry["instance"]
        enable_net = shift.pin_net(instance, "SE")
        gate_rows.append([name, instance.master, shift.tie(frames, enable_net),
                          shift.value(frames, enable_net), capture.value(frames, enable_net),
                          entry["cells"], ranges(entry["chains"])])

    sources = fingerprint(args.netlist) + (", places from %s" % args.def_file if args.def_file else "")
    banner = "generated by scripts/scan_description.py from %s; do not edit" % sources
    os.makedirs(os.path.dirname(os.path.abspath(args.cells)), exist_ok=True)
    with open(args.cells, "w", newline="") as handle:
        handle.write("# %s\n" % banner)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["chain", "order", "bit", "cell", "master", "kind", "domain", "inverted", "clock_gates"])
        writer.writerows(rows)

    total = sum(entry["length"] for entry in chains)
    lengths = [entry["length"] for entry in chains]
    with open(args.summary, "w") as handle:
        handle.write("# %s\n" % banner)
        handle.write("# cells of every chain in shift order: %s\n\n" % args.cells)
        handle.write("design %s: %d chains, %d scan bits, lengths %d to %d\n"
                     % (args.top, len(chains), total, min(lengths), max(lengths)))
        handle.write("in shift (%s) every cell is clocked from port %s\n"
                     % (", ".join("%s=%d" % item for item in SHIFT.items()), args.clock))
        handle.write("with test_mode=1 and scan_en at 1 or 0, no cell's asynchronous clear or preset can act,"
                     " whatever the other inputs\n")
        handle.write("cells by mission clock domain (clk, tck); lockup cells with the bit they follow"
                     " and their origin in um\n\n")
        handle.write("%-5s  %-13s  %-14s  %6s  %8s  %5s  %5s  %5s  %s\n" % (
            "chain", "scan_in", "scan_out", "length", "inverted", "clk", "tck", "gates", "lockup cells"))
        for entry in chains:
            lockups = [lockup_text(name, bit, False) for name, bit in entry["latches"]] + \
                [lockup_text(name, bit, True) for name, bit in entry["falling"]]
            handle.write("%-5d  %-13s  %-14s  %6d  %8s  %5d  %5d  %5d  %s\n" % (
                entry["chain"], entry["scan_in"], entry["scan_out"], entry["length"],
                "yes" if entry["inverted"] else "no", entry["domains"].get("clk", 0),
                entry["domains"].get("tck", 0), entry["gates"], "; ".join(lockups) or "-"))
        handle.write("\nclock gates over chained cells, with the test enable and its value in shift and capture\n")
        handle.write("%-40s  %-20s  %-14s  %5s  %7s  %5s  %s\n" % (
            "clock gate", "master", "test enable", "shift", "capture", "cells", "chains"))
        for row in gate_rows:
            handle.write("%-40s  %-20s  %-14s  %5s  %7s  %5d  %s\n" % tuple(
                "x" if value is None else value for value in row))

    print("scan description: %d chains, %d scan bits, %d cells, %d clock gates -> %s, %s"
          % (len(chains), total, len(rows), len(gate_rows), args.cells, args.summary))
    unknown = [row for row in gate_rows if row[3] != 1]
    if unknown:
        sys.exit("scan description: clock gates not enabled in shift: %s"
                 % ", ".join(row[0] for row in unknown[:10]))
    return 0


def fingerprint(paths):
    """Files by name and the start of their SHA-1, for a generated file's banner."""
    names = []
    for path in paths:
        digest = hashlib.sha1()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        names.append("%s (sha1 %s)" % (path, digest.hexdigest()[:12]))
    return " and ".join(names)


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of a routed netlist.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--def", dest="def_file", help="layout of the top, for the lockup cells' places")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    for path in args.netlist + args.lib + ([args.def_file] if args.def_file else []):
        if not os.path.exists(path):
            sys.exit("scan description: no file %s" % path)
    try:
        return describe(args)
    except (NetlistError, Broken) as error:
        sys.exit("scan description: %s" % error)


if __name__ == "__main__":
    sys.exit(main())
