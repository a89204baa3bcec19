#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mbist_bits.py    MBIST status bits and their macros from the netlists
# ----------------------------------------------------------------------------
import argparse
import csv
import hashlib
import os
import re
import sys

from mbist_check import macro_paths
from netlist import CONSTANTS, Design, NetlistError, read_liberty, read_netlists


class Cones:
    """Backward cones of one module's nets through its combinational cells."""

    def __init__(self, design, module):
        self.design = design
        self.module = design.modules[module]
        self.drivers = design.drivers[module]
        self.macro_pins = {}
        for instance in self.module.instances:
            if instance.master not in design.modules and instance.master not in design.cells:
                for pin, bits in instance.connections.items():
                    for net in bits:
                        self.macro_pins.setdefault(net, instance)

    def net(self, instance, pin):
        bits = instance.connections.get(pin) or []
        if len(bits) != 1:
            raise NetlistError("%s has no single net on %s" % (instance.name, pin))
        return bits[0]

    def storage_behind(self, net):
        """The flop or latch that drives a net through buffers and inverters."""
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError("%s: %s has no driver" % (self.module.name, net))
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, _ = driver
            cell = self.design.cells.get(instance.master)
            if cell is None:
                raise NetlistError("%s: %s is driven by %s" % (self.module.name, net, instance.master))
            if cell.storage is not None:
                return instance
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            if len(inputs) != 1:
                raise NetlistError("%s: %s is driven by %s (%s), not by a register"
                                   % (self.module.name, net, instance.name, instance.master))
            net = self.net(instance, inputs[0])

    def sources(self, net):
        """Macros, submodule pins and ports in the combinational cone of a net."""
        found = set()
        seen = set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen or net in CONSTANTS:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                if net in self.macro_pins:
                    found.add(("macro", self.macro_pins[net].name))
                elif self.module.directions.get(net.split("[")[0]) == "input":
                    found.add(("port", net))
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            _, instance, pin, pin_bit = driver
            if instance.master in self.design.modules:
                found.add(("pin", "%s/%s" % (instance.name, pin_bit)))
                continue
            cell = self.design.cells[instance.master]
            if cell.storage is not None or cell.clock_gate:
                continue
            for name, direction in cell.directions.items():
                if direction == "input" and instance.connections.get(name):
                    pending.extend(instance.connections[name])
        return found


def flag_macros(design, slice_module, width):
    """Macro instance behind each of a slice's fail flags."""
    cones = Cones(design, slice_module)
    macros = []
    for flag in range(width):
        register = cones.storage_behind("mbist_fail[%d]" % flag)
        reached = [name for kind, name in cones.sources(cones.net(register, "D")) if kind == "macro"]
        if len(reached) != 1:
            raise NetlistError("fail flag %d (%s) sees %d macros: %s"
                               % (flag, register.name, len(reached), ", ".join(sorted(reached))))
        macros.append((register.name, reached[0]))
    return macros


def result_pins(design, top_module, pattern):
    """Slice pin that each MBIST result register loads."""
    cones = Cones(design, top_module)
    registers = {}
    for instance in cones.module.instances:
        match = re.fullmatch(pattern, instance.name)
        if match:
            registers[int(match.group(1))] = instance
    if not registers or sorted(registers) != list(range(len(registers))):
        raise NetlistError("result registers %s are not 0 to N in %s" % (pattern, top_module))
    pins = []
    for index in sorted(registers):
        register = registers[index]
        reached = [name for kind, name in cones.sources(cones.net(register, "D")) if kind == "pin"]
        if len(reached) != 1:
            raise NetlistError("result register %s sees %d slice pins: %s"
                               % (register.name, len(reached), ", ".join(sorted(reached))))
        pins.append((register.name, reached[0]))
    return pins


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
    parser = argparse.ArgumentParser(description="Table from MBIST status bit to macro instance.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", default="nemunas_wb")
    parser.add_argument("--slice", default="wb_slice")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--result", default=r"u_mbist_ctrl\.result\[(\d+)\]\$.*",
                        help="names of the result registers, with the bit as the first group")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in args.netlist + args.lib:
        if not os.path.exists(path):
            sys.exit("mbist bits: no file %s" % path)

    try:
        modules = read_netlists(args.netlist)
        for name in (args.top, args.slice):
            if name not in modules:
                sys.exit("mbist bits: no module %s in %s" % (name, " ".join(args.netlist)))
        used = {instance.master for module in modules.values() for instance in module.instances}
        design = Design(modules, read_liberty(args.lib, used))
        width = len(modules[args.slice].bits("mbist_fail"))
        flags = flag_macros(design, args.slice, width)
        results = result_pins(design, args.top, args.result)
    except NetlistError as error:
        sys.exit("mbist bits: %s" % error)

    # The TAP's status register holds done in bit 0 and the results above it
    rows = []
    problems = []
    expected = macro_paths("top")
    for index, (register, pin) in enumerate(results):
        match = re.fullmatch(r"(\w+)/mbist_fail\[(\d+)\]", pin)
        if not match:
            problems.append("result %d loads %s, not a slice's fail flag" % (index, pin))
            continue
        slice_name, flag = match.group(1), int(match.group(2))
        flag_register, macro = flags[flag]
        instance = "%s/%s" % (slice_name, macro)
        if index >= len(expected) or expected[index] != instance.replace("/", "."):
            problems.append("status bit %d is %s, the checks expect %s"
                            % (index + 1, instance, expected[index] if index < len(expected) else "none"))
        rows.append([index + 1, slice_name, flag, macro.split(".")[-2], instance, register,
                     "%s/%s" % (slice_name, flag_register)])
    used_instances = [row[4] for row in rows]
    if len(set(used_instances)) != len(used_instances):
        problems.append("a macro has two status bits")

    with open(args.out, "w", newline="") as handle:
        handle.write("# generated by scripts/mbist_bits.py from %s; do not edit\n" % fingerprint(args.netlist))
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["status_bit", "slice", "flag", "macro", "instance", "result_register", "fail_flag"])
        writer.writerows(rows)
    print("mbist bits: %d status bits, %d macros a slice -> %s" % (len(rows), width, args.out))
    for problem in problems:
        print("mbist bits: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
