#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py    one plain SDC a mode for the hand-off, and its check
# ----------------------------------------------------------------------------
"""Write a mode's hand-off SDC, or compare two port-slack tables.

write: the project's mode SDC with every file that it sources from the
project inlined, the sign-off helper's source line replaced by what it does
on a routed layout (every clock propagated), and each call
[at_mean_arrival CLOCK] replaced by the clock and reference pin that the
helper gave on the routed layout at one corner (the .pins file of
flow/handoff/port_slack.tcl). Sign-off times each corner on its own, and
the helper's reference register may differ between corners, so each mode
has one file a corner.

compare: the port slacks of the routed block under the project's SDC and
under the written one, at one corner; every port must match.

Exit 1 on a fault, 2 when an input can't be read."""

import argparse
import hashlib
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
UNRESOLVED = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::")
BANNER = re.compile(r"^# \S+\.sdc\s{2,}(.*)$")
COMMENT_FILE = re.compile(r"\b(\w+)\.sdc\b")
FILE_NAME = re.compile(r"[\w./-]+\.(?:sdc|tcl|lib|lef|def|v|spef)\b")


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def read_pins(path):
    """{clock: pin} from a .pins file, the pin '-' where the helper gave the
    clock alone; one clock with two pins is a fault."""
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path}:{number}: not 'clock<TAB>pin': {line!r}")
        clock, pin = fields
        if pins.get(clock, pin) != pin:
            raise Unreadable(f"{path}: clock {clock} has the pins {pins[clock]} and {pin}")
        pins[clock] = pin
    if not pins:
        raise Unreadable(f"{path}: no clock")
    return pins


def inline(path, helper, root, seen=()):
    """Lines of the SDC at path with the project's sourced files inlined."""
    if path in seen:
        raise Unreadable(f"{path} sources itself")
    lines = []
    for line in read_text(path).splitlines():
        match = SOURCE.match(line)
        if not match:
            lines.append(line)
            continue
        target = match.group(1)
        if os.path.normpath(target) == os.path.normpath(helper):
            # The helper propagates every clock when it looks for a clock's
            # registers on the built tree; the written file says so itself
            lines.append("# The port budgets below count from reference registers on the built clock")
            lines.append("# tree, written out for this layout, and every clock is propagated.")
            lines.append("set_propagated_clock [all_clocks]")
            continue
        if os.path.isabs(target):
            raise Unreadable(f"{path} sources {target}, outside the project")
        full = os.path.join(root, target)
        part = os.path.splitext(os.path.basename(target))[0]
        lines.append(f"# ---- part {part}")
        lines.extend(inline(full, helper, root, seen + (path,)))
        lines.append(f"# ---- end of part {part}")
    # A file's banner and comments name files; the written SDC names none,
    # and calls an inlined file a part
    return [COMMENT_FILE.sub(r"part \1", BANNER.sub(r"# \1", line)) if line.lstrip().startswith("#") else line
            for line in lines]


def write(args):
    pins = read_pins(args.pins)
    faults = []
    lines = inline(args.sdc, args.helper, args.root)

    def resolve(match):
        clock = match.group(1)
        if clock not in pins:
            raise Unreadable(f"{args.sdc}: at_mean_arrival {clock}, but the session resolved no such clock")
        if pins[clock] == "-":
            return f"[list -clock [get_clocks {{{clock}}}]]"
        return f"[list -clock [get_clocks {{{clock}}}] -reference_pin [get_pins {{{pins[clock]}}}]]"

    body = [ARRIVAL.sub(resolve, line) for line in lines]
    text = "\n".join(body)
    for word in UNRESOLVED + (args.helper,):
        if word in text:
            faults.append(f"'{word}' is left in the written SDC")
    if re.search(r"^\s*source\s", text, re.M):
        faults.append("a source line is left in the written SDC")
    for name in sorted(set(FILE_NAME.findall(text))):
        faults.append(f"the written SDC names the file {name}")
    if faults:
        return faults

    with open(args.layout, "rb") as handle:
        layout = hashlib.sha256(handle.read()).hexdigest()[:16]
    header = [
        "# " + "-" * 76,
        f"# Hand-off constraints of mode {args.mode} at corner {args.corner}",
        "# " + "-" * 76,
        f"# Generated by the hand-off step (make handoff) from the project's",
        f"# constraints of mode {args.mode}, every part inlined; do not edit. Units: ps and fF.",
        "# Each port budget counts from the clock arrival at one reference register,",
        "# the register nearest the mean arrival of its clock on the routed layout",
        f"# whose DEF has the SHA-256 prefix {layout}, timed at {args.corner} alone:",
    ]
    header += [f"#   {clock}: {pin if pin != '-' else 'none (no register of this clock is clocked in this mode)'}"
               for clock, pin in sorted(pins.items())]
    header += ["# The register differs from corner to corner, so each corner has a file of",
               "# its own. On another layout these pins must be found again.", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    print(f"handoff_sdc: {args.out} ({len(body)} lines, reference pins of {', '.join(sorted(pins))})")
    return []


def read_slacks(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:4] != ["port", "direction", "setup_ps", "hold_ps"]:
        raise Unreadable(f"{path}: no port-slack header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack {field!r}") from None
        rows[fields[0]] = values
    if not rows:
        raise Unreadable(f"{path}: no port")
    return rows


def compare(args):
    project = read_slacks(args.project)
    handoff = read_slacks(args.handoff)
    faults = []
    for name in sorted(set(project) ^ set(handoff)):
        faults.append(f"port {name} is in one table only")
    worst, timed = 0.0, 0
    for name in sorted(set(project) & set(handoff)):
        for check, a, b in zip(("setup", "hold"), project[name], handoff[name]):
            if a is None and b is None:
                continue
            if a is None or b is None:
                faults.append(f"{name} {check}: timed under one SDC only ({a} against {b})")
                continue
            timed += 1
            worst = max(worst, abs(a - b))
            if abs(a - b) > args.tolerance:
                faults.append(f"{name} {check}: {a:.2f} ps under the project's SDC, {b:.2f} under the hand-off's")
    if not timed:
        faults.append("no slack compared")
    print(f"handoff_sdc: {args.label}: {timed} port slacks compared, largest difference {worst:.2f} ps, "
          f"{len(faults)} faults")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    w = sub.add_parser("write")
    w.add_argument("--sdc", required=True)
    w.add_argument("--mode", required=True)
    w.add_argument("--corner", required=True)
    w.add_argument("--pins", required=True, help="the .pins file of port_slack.tcl at that corner")
    w.add_argument("--helper", required=True, help="path of the sign-off helper that the SDC sources")
    w.add_argument("--layout", required=True, help="the routed DEF, named by its checksum")
    w.add_argument("--root", default=".")
    w.add_argument("--out", required=True)
    c = sub.add_parser("compare")
    c.add_argument("--project", required=True)
    c.add_argument("--handoff", required=True)
    c.add_argument("--label", default="")
    c.add_argument("--tolerance", type=float, default=0.01, help="ps; the tables round to 0.01")
    args = parser.parse_args()
    try:
        faults = write(args) if args.command == "write" else compare(args)
    except Unreadable as error:
        print(f"handoff_sdc: cannot read: {error}")
        return 2
    for fault in faults[:40]:
        print(f"handoff_sdc: FAULT {fault}")
    if len(faults) > 40:
        print(f"handoff_sdc: ... {len(faults) - 40} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
