#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py    trace scan chains and judge their shift simulation
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

from netlist import CONSTANTS, Design, Function, NetlistError, read_liberty, read_netlists

# Cycles shifted beyond the longest chain; the output must follow the input
# over at least MATCH_BITS of them, so a pattern shifted by another length
# cannot pass by chance.
EXTRA_CYCLES = 96
MATCH_BITS = 64

STITCH_LINE = re.compile(r"scan stitch: (\d+) flops in (\d+) chains of ([\d ]+)")


class Broken(Exception):
    pass


# ============================================================================
# Structural trace
# ============================================================================

class Tracer:
    def __init__(self, design, top, holds, clock):
        self.design = design
        self.top = design.modules[top]
        self.holds = holds
        self.clock = clock
        self.values = {}
        self.clocks = {}
        self.functions = {}
        sys.setrecursionlimit(100000)

    def function(self, text):
        if text not in self.functions:
            self.functions[text] = Function(text)
        return self.functions[text]

    def module(self, frames):
        return self.design.modules[frames[-1].master] if frames else self.top

    @staticmethod
    def path(frames, name=None):
        names = [frame.name for frame in frames] + ([name] if name else [])
        return "/".join(names)

    def pin_net(self, instance, pin_bit):
        for pairs in self.design.pin_bits(instance).values():
            for name, net in pairs:
                if name == pin_bit:
                    return net
        return None

    def port_name(self, net):
        return net.split("[")[0]

    # Value of a net bit under the held ports: 0, 1 or None
    def value(self, frames, net):
        if net in CONSTANTS:
            return int(net[-1])
        key = (self.path(frames), net)
        if key in self.values:
            return self.values[key]
        self.values[key] = None
        result = self._value(frames, net)
        self.values[key] = result
        return result

    def _value(self, frames, net):
        module = self.module(frames)
        driver = self.design.drivers[module.name].get(net)
        if driver is None:
            if module.directions.get(self.port_name(net)) != "input":
                return None
            if not frames:
                return self.holds.get(net, self.holds.get(self.port_name(net)))
            outer = self.pin_net(frames[-1], net)
            return None if outer is None else self.value(frames[:-1], outer)
        if driver[0] == "assign":
            return self.value(frames, driver[1])
        _, instance, pin, pin_bit = driver
        if instance.master in self.design.modules:
            return self.value(frames + (instance,), pin_bit)
        cell = self.design.cells.get(instance.master)
        if cell is None or cell.clock_gate or pin not in cell.functions:
            return None
        function = self.function(cell.functions[pin])
        if cell.storage and {cell.storage.state, cell.storage.complement} & set(function.names):
            return None
        return function.evaluate(*self.inputs(frames, instance, function))

    def inputs(self, frames, instance, function):
        """Values of a cell's input pins, and the pins that share a net."""
        values = {}
        alias = {}
        first_pin = {}
        for name in function.names:
            net = self.pin_net(instance, name)
            values[name] = None if net is None else self.value(frames, net)
            if net is not None:
                alias[name] = first_pin.setdefault(net, name)
        return values, alias

    # Clock port and inversion that reach a clock pin in shift
    def clock_of(self, frames, net):
        key = (self.path(frames), net)
        if key not in self.clocks:
            self.clocks[key] = None
            self.clocks[key] = self._clock_of(frames, net)
        if self.clocks[key] is None:
            raise Broken("clock loop at %s" % self.path(frames, net))
        return self.clocks[key]

    def _clock_of(self, frames, net):
        module = self.module(frames)
        driver = self.design.drivers[module.name].get(net)
        if driver is None:
            if module.directions.get(self.port_name(net)) != "input":
                raise Broken("clock net %s has no driver" % self.path(frames, net))
            if not frames:
                return net, False
            outer = self.pin_net(frames[-1], net)
            if outer is None:
                raise Broken("clock port %s is open" % self.path(frames, net))
            return self.clock_of(frames[:-1], outer)
        if driver[0] == "assign":
            return self.clock_of(frames, driver[1])
        _, instance, pin, pin_bit = driver
        if instance.master in self.design.modules:
            return self.clock_of(frames + (instance,), pin_bit)
        name = self.path(frames, instance.name)
        cell = self.design.cells.get(instance.master)
        if cell is None:
            raise Broken("clock from %s (%s), which has no cell view" % (name, instance.master))
        # A clock gate is taken as open in shift; the simulation shows it
        if cell.clock_gate and cell.clock_pins:
            return self.clock_of(frames, self.pin_net(instance, cell.clock_pins[0]))
        if cell.storage or pin not in cell.functions:
            raise Broken("clock from %s (%s)" % (name, instance.master))
        function = self.function(cell.functions[pin])
        follow = function.follows(*self.inputs(frames, instance, function))
        if follow is None:
            raise Broken("clock through %s (%s) is not a single input in shift" % (name, instance.master))
        source, inverted = self.clock_of(frames, self.pin_net(instance, follow[0]))
        return source, inverted ^ follow[1]

    def edge(self, frames, instance, storage):
        """Edge of the clock port at which a flop takes its data, or 'latch'."""
        if storage.kind != "ff":
            return "latch"
        clocked_on = self.function(storage.attributes["clocked_on"])
        follow = clocked_on.follows({})
        if follow is None:
            raise Broken("%s: clock %r not read" % (self.path(frames, instance.name), clocked_on.text))
        source, inverted = self.clock_of(frames, self.pin_net(instance, follow[0]))
        if source != self.clock:
            raise Broken("%s is clocked from %s in shift" % (self.path(frames, instance.name), source))
        return "falling" if inverted ^ follow[1] else "rising"

    # Walk back from a scan output to the scan input that feeds it
    def trace(self, output):
        frames = ()
        net = output
        inverted = False
        elements = []
        seen = set()
        while True:
            module = self.module(frames)
            key = (self.path(frames), net)
            if key in seen:
                raise Broken("loop at %s" % self.path(frames, net))
            seen.add(key)
            if net in CONSTANTS:
                raise Broken("tied to %s behind %s" % (net, elements[-1][0] if elements else output))
            driver = self.design.drivers[module.name].get(net)
            if driver is None:
                if module.directions.get(self.port_name(net)) != "input":
                    raise Broken("net %s has no driver" % self.path(frames, net))
                if not frames:
                    return net, elements, inverted
                outer = self.pin_net(frames[-1], net)
                if outer is None:
                    raise Broken("port %s is open" % self.path(frames, net))
                net, frames = outer, frames[:-1]
                continue
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, pin_bit = driver
            if instance.master in self.design.modules:
                frames, net = frames + (instance,), pin_bit
                continue
            name = self.path(frames, instance.name)
            cell = self.design.cells.get(instance.master)
            if cell is None:
                raise Broken("reaches %s (%s), which has no cell view" % (name, instance.master))
            if cell.clock_gate or pin not in cell.functions:
                raise Broken("reaches %s (%s) pin %s" % (name, instance.master, pin))
            function = self.function(cell.functions[pin])
            storage = cell.storage
            if storage and {storage.state, storage.complement} & set(function.names):
                low = function.evaluate({storage.state: 0, storage.complement: 1})
                high = function.evaluate({storage.state: 1, storage.complement: 0})
                if low == high:
                    raise Broken("%s output %s ignores its state" % (name, pin))
                for control in ("clear", "preset"):
                    if control in storage.attributes:
                        held = self.function(storage.attributes[control])
                        if held.evaluate(*self.inputs(frames, instance, held)) != 0:
                            raise Broken("%s: %s not held off in shift" % (name, control))
                edge = self.edge(frames, instance, storage)
                update = self.function(storage.attributes["next_state" if storage.kind == "ff" else "data_in"])
                values, alias = self.inputs(frames, instance, update)
                if update.evaluate(values, alias) is not None:
                    raise Broken("%s loads a constant in shift" % name)
                follow = update.follows(values, alias)
                if follow is None:
                    raise Broken("%s does not take a single scan input in shift" % name)
                inverted ^= (low == 1) ^ follow[1]
                elements.append((name, instance.master, edge, inverted, frames, instance))
                net = self.pin_net(instance, follow[0])
            else:
                values, alias = self.inputs(frames, instance, function)
                if function.evaluate(values, alias) is not None:
                    raise Broken("%s (%s) gives a constant in shift" % (name, instance.master))
                follow = function.follows(values, alias)
                if follow is None:
                    raise Broken("%s (%s) passes no single input in shift" % (name, instance.master))
                inverted ^= follow[1]
                net = self.pin_net(instance, follow[0])
            if net is None:
                raise Broken("%s: scan input pin open" % name)


def count_flops(design, module, counts=None):
    counts = {} if counts is None else counts
    for instance in module.instances:
        if instance.master in design.modules:
            count_flops(design, design.modules[instance.master], counts)
            continue
        cell = design.cells.get(instance.master)
        if cell is not None and cell.storage is not None:
            counts[cell.storage.kind] = counts.get(cell.storage.kind, 0) + 1
    return counts


def read_stitch_log(path, chains):
    lengths = None
    for line in open(path):
        match = STITCH_LINE.search(line)
        if match:
            lengths = [int(word) for word in match.group(3).split()]
            if int(match.group(2)) != len(lengths) or int(match.group(1)) != sum(lengths):
                raise NetlistError("%s: stitch line does not add up: %s" % (path, line.strip()))
    if lengths is None:
        raise NetlistError("%s: no scan stitch line" % path)
    if len(lengths) != chains:
        raise NetlistError("%s: %d chains stitched, the netlist has %d" % (path, len(lengths), chains))
    return lengths


def prepare(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit("scan: no module %s in %s" % (args.top, " ".join(args.netlist)))
    used = {instance.master for module in modules.values() for instance in module.instances}
    cells = read_liberty(args.lib, used)
    design = Design(modules, cells)
    top = modules[args.top]
    holds = dict(hold.split("=") for hold in args.hold)
    holds = {port: int(value) for port, value in holds.items()}
    tracer = Tracer(design, args.top, holds, args.clock)

    outputs = top.bits(args.scan_out)
    inputs = top.bits(args.scan_in)
    if len(outputs) != len(inputs) or top.directions.get(args.scan_out) != "output":
        sys.exit("scan: %s and %s of %s are no matching scan ports" % (args.scan_in, args.scan_out, args.top))
    chain_count = len(outputs)
    stitched = None
    stitch_problem = None
    if args.stitch_log:
        try:
            stitched = read_stitch_log(args.stitch_log, chain_count)
        except NetlistError as error:
            stitch_problem = str(error)

    chains = []
    chained = {}
    for chain, output in enumerate(sorted(outputs, key=lambda bit: int(bit.split("[")[1][:-1]))):
        expected_input = "%s[%d]" % (args.scan_in, chain)
        entry = {"chain": chain, "stitched": stitched[chain] if stitched else None}
        try:
            source, elements, inverted = tracer.trace(output)
            if source != expected_input:
                raise Broken("starts at %s, not %s" % (source, expected_input))
            entry["length"] = sum(1 for element in elements if element[2] == "rising")
            entry["falling"] = sum(1 for element in elements if element[2] == "falling")
            entry["latches"] = sum(1 for element in elements if element[2] == "latch")
            entry["inverted"] = inverted
            entry["first"] = elements[-1][0] if elements else None
            entry["last"] = elements[0][0] if elements else None
            for element in elements:
                chained[element[0]] = chained.get(element[0], 0) + 1
        except Broken as fault:
            entry["broken"] = str(fault)
        chains.append(entry)

    counts = count_flops(design, top)
    flops = counts.get("ff", 0)
    on_chains = sum(entry.get("length", 0) + entry.get("falling", 0) for entry in chains)
    shared = sorted(name for name, uses in chained.items() if uses > 1)
    longest = max([entry.get("length", 0) for entry in chains] + [entry["stitched"] or 0 for entry in chains])
    summary = {"top": args.top, "netlist": args.netlist, "stitch_problem": stitch_problem, "balance": args.balance,
               "chains": chains, "flops": flops,
               "latches": counts.get("latch", 0), "on_chains": on_chains, "shared": shared[:10],
               "cycles": longest + EXTRA_CYCLES, "unknown_masters": sorted(design.unknown_masters)}

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(args.out, "scan_setup.svh"), "w") as handle:
        handle.write("`define SCAN_CHAINS %d\n" % chain_count)
        handle.write("`define SCAN_CYCLES %d\n" % summary["cycles"])
        if args.top_level:
            handle.write("`define DUT_TOP\n")
    print("scan: %d chains traced in %s, %d flops (%d on chains), %d latches, %d cycles to shift"
          % (chain_count, args.top, flops, on_chains, summary["latches"], summary["cycles"]))


# ============================================================================
# Judging the simulation
# ============================================================================

COMPLEMENT = str.maketrans("01", "10")


def follows(bits_in, bits_out):
    """Shift and inversion at which the output follows the input, or None."""
    cycles = len(bits_in)
    flipped = bits_in.translate(COMPLEMENT)
    for shift in range(0, cycles - MATCH_BITS + 1):
        tail = bits_out[shift:]
        if tail == bits_in[:cycles - shift]:
            return shift, False
        if tail == flipped[:cycles - shift]:
            return shift, True
    return None


def measure(bits_in, bits_out):
    """Shift and inversion at which the output follows the input, or the
    reason why it never does."""
    found = follows(bits_in, bits_out)
    if found:
        return found[0], found[1], None
    tail = bits_out[-MATCH_BITS:]
    if "x" in tail or "z" in tail:
        return None, None, "output unknown (%d of the last %d cycles)" % (
            sum(1 for bit in tail if bit in "xz"), MATCH_BITS)
    if len(set(tail)) == 1:
        return None, None, "output stuck at %s" % tail[0]
    return None, None, "output does not follow the input"


def follows_other(chain, streams):
    """Another chain whose input this chain's output follows."""
    bits_out = streams[chain][1]
    for other, (bits_in, _) in sorted(streams.items()):
        if other != chain:
            found = follows(bits_in, bits_out)
            if found:
                return "output follows chain %d's input after %d cycles" % (other, found[0])
    return None


def judge(args):
    summary = json.load(open(os.path.join(args.out, "chains.json")))
    streams = {}
    finished = False
    for line in open(args.log):
        match = re.match(r"SCAN chain (\d+) in ([01xzXZ]+) out ([01xzXZ]+)$", line.strip())
        if match:
            chain = int(match.group(1))
            streams[chain] = (match.group(2).lower()[::-1], match.group(3).lower()[::-1])
        elif line.strip() == "SCAN SHIFT DONE":
            finished = True

    failed = {}
    print("%-6s %8s %8s %9s %9s  %-6s %s" % ("chain", "netlist", "stitch", "measured", "inverted", "result", "note"))
    for entry in summary["chains"]:
        chain = entry["chain"]
        notes = []
        simulated = False
        measured = inverted = None
        if "broken" in entry:
            notes.append("trace: " + entry["broken"])
        if entry["stitched"] is not None and entry.get("length") != entry["stitched"]:
            notes.append("netlist length differs from the stitch")
        if chain not in streams:
            notes.append("no simulation output")
        else:
            bits_in, bits_out = streams[chain]
            if len(bits_in) != summary["cycles"] or len(bits_out) != summary["cycles"]:
                notes.append("%d cycles simulated, %d wanted" % (len(bits_in), summary["cycles"]))
            else:
                measured, inverted, reason = measure(bits_in, bits_out)
                if reason:
                    notes.append("simulation: " + (follows_other(chain, streams) or reason))
                    simulated = True
                else:
                    if entry["stitched"] is not None and measured != entry["stitched"]:
                        notes.append("simulation: %d cycles, stitched %d" % (measured, entry["stitched"]))
                        simulated = True
                    if "length" in entry and (measured, inverted) != (entry["length"], entry["inverted"]):
                        notes.append("simulation differs from the netlist")
                        simulated = True
        if notes:
            failed[chain] = simulated
        print("%-6d %8s %8s %9s %9s  %-6s %s" % (
            chain, entry.get("length", "-"), entry["stitched"] if entry["stitched"] is not None else "-",
            measured if measured is not None else "-",
            {True: "yes", False: "no", None: "-"}[inverted if measured is not None else entry.get("inverted")],
            "FAIL" if notes else "PASS", "; ".join(notes)))

    problems = []
    if summary["stitch_problem"]:
        problems.append("stitch lengths unread: " + summary["stitch_problem"])
    if not finished:
        problems.append("the simulation did not finish its shift")
    if summary["on_chains"] != summary["flops"]:
        problems.append("%d flops in the netlist, %d on chains" % (summary["flops"], summary["on_chains"]))
    if summary["shared"]:
        problems.append("flops on two chains: %s" % ", ".join(summary["shared"]))
    if not summary["chains"]:
        problems.append("no chains")

    # Balance: every chain within the given share of one length
    lengths = [entry["length"] for entry in summary["chains"] if "length" in entry]
    if lengths:
        spread = (max(lengths) - min(lengths)) / (max(lengths) + min(lengths))
        print("scan: %d chains, lengths %d to %d (within %.1f%% of %.1f), %d flops on chains"
              % (len(summary["chains"]), min(lengths), max(lengths), 100 * spread,
                 (max(lengths) + min(lengths)) / 2, summary["on_chains"]))
        if summary["balance"] is not None and spread > summary["balance"]:
            problems.append("chains differ by more than %.0f%% from one length" % (100 * summary["balance"]))
    for problem in problems:
        print("scan: " + problem)

    if args.expect_fail is not None:
        return judge_fault(open(args.expect_fail).read(), failed, finished, len(summary["chains"]))
    if failed or problems:
        print("SCAN FAIL: %d of %d chains failed" % (len(failed), len(summary["chains"])))
        return 1
    print("SCAN PASS: %d chains" % len(summary["chains"]))
    return 0


def judge_fault(expected, failed, finished, chains):
    """A run on a netlist with a planted fault passes if exactly the planted
    chains fail, each of them in simulation."""
    expected = {int(chain) for chain in expected.strip().split(",")}
    print("SCAN FAIL: %d of %d chains failed" % (len(failed), chains))
    unseen = sorted(chain for chain in expected if not failed.get(chain))
    others = sorted(set(failed) - expected)
    if finished and not unseen and not others:
        print("SCAN FAULT FOUND: chains %s fail in simulation as planted" % ", ".join(map(str, sorted(expected))))
        return 0
    if not finished:
        print("scan: the simulation did not finish its shift")
    if unseen:
        print("scan: planted chains that pass in simulation: %s" % ", ".join(map(str, unseen)))
    if others:
        print("scan: chains that fail without a planted fault: %s" % ", ".join(map(str, others)))
    print("SCAN FAULT MISSED")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a gate netlist: trace, then judge a shift run.")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--lib", nargs="+", required=True)
    trace.add_argument("--stitch-log")
    trace.add_argument("--scan-in", default="scan_in")
    trace.add_argument("--scan-out", default="scan_out")
    trace.add_argument("--hold", nargs="*", default=["scan_en=1", "test_mode=1"])
    trace.add_argument("--clock", default="clk")
    trace.add_argument("--balance", type=float, help="largest share by which chains may differ from one length")
    trace.add_argument("--top-level", action="store_true")
    trace.add_argument("--out", required=True)

    check = commands.add_parser("judge")
    check.add_argument("--out", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--expect-fail", metavar="FILE",
                       help="file with the chains of a planted fault, which must fail in simulation")

    args = parser.parse_args()
    try:
        if args.command == "trace":
            for path in args.netlist + args.lib + ([args.stitch_log] if args.stitch_log else []):
                if not os.path.exists(path):
                    sys.exit("scan: no file %s" % path)
            prepare(args)
            return 0
        for path in [os.path.join(args.out, "chains.json"), args.log] + ([args.expect_fail] if args.expect_fail else []):
            if not os.path.exists(path):
                sys.exit("scan: no file %s" % path)
        return judge(args)
    except NetlistError as error:
        sys.exit("scan: %s" % error)


if __name__ == "__main__":
    sys.exit(main())
