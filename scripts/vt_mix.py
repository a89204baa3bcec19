#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_mix.py    share of SLVT cells among placed standard cells
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic, and fill is placed in both
# flavours after routing, so they are left out of the share.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")


def read_limit(path):
    for line in open(path):
        match = re.match(r"\s*set\s+slvt_max_share\s+(\S+)", line)
        if match:
            return float(match.group(1))
    sys.exit("vt: no slvt_max_share in %s" % path)


def read_components(path):
    """Master of every component, and whether it is placed."""
    components = []
    declared = None
    inside = False
    statement = ""
    for line in open(path):
        if not inside:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if re.match(r"\s*END\s+COMPONENTS", line):
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = COMPONENT.match(statement.strip())
        if match is None:
            sys.exit("vt: %s: cannot read component %r" % (path, statement.strip()[:80]))
        placed = re.search(r"\+\s+(PLACED|FIXED)\b", match.group(3)) is not None
        components.append((match.group(1), match.group(2), placed))
        statement = ""
    if declared is None:
        sys.exit("vt: %s has no COMPONENTS section" % path)
    if len(components) != declared:
        sys.exit("vt: %s declares %d components and lists %d" % (path, declared, len(components)))
    return components


def count(path):
    counts = {flavour: 0 for flavour in FLAVOURS}
    blocks = {}
    unplaced = physical = 0
    for _, master, placed in read_components(path):
        match = CELL.match(master)
        if match is None:
            blocks[master] = blocks.get(master, 0) + 1
        elif master.startswith(PHYSICAL):
            physical += 1
        elif not placed:
            unplaced += 1
        else:
            counts[match.group(1)] += 1
    return counts, blocks, unplaced, physical


def share(counts):
    total = sum(counts.values())
    return (counts["SL"] / total if total else None), total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells of a DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True, help="layout settings that give slvt_max_share")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="count each instance of MASTER with the cells of its own DEF")
    args = parser.parse_args()
    for path in [args.layout, args.settings] + [block.split("=", 1)[-1] for block in args.block]:
        if not os.path.exists(path):
            sys.exit("vt: no file %s" % path)
    limit = read_limit(args.settings)

    counts, blocks, unplaced, physical = count(args.layout)
    rows = [(os.path.basename(args.layout), 1, counts, unplaced, physical)]
    whole = dict(counts)
    for block in args.block:
        master, path = block.split("=", 1)
        if master not in blocks:
            sys.exit("vt: no instance of %s in %s" % (master, args.layout))
        inner, _, inner_unplaced, inner_physical = count(path)
        rows.append((os.path.basename(path), blocks[master], inner, inner_unplaced, inner_physical))
        for flavour in whole:
            whole[flavour] += blocks[master] * inner[flavour]

    failures = []
    print("%-24s %6s %8s %8s %8s %8s  %-6s" % ("layout", "copies", "cells", "LVT", "SLVT", "share", "result"))
    for name, copies, layout_counts, layout_unplaced, layout_physical in rows:
        value, total = share(layout_counts)
        bad = value is None or value > limit
        print("%-24s %6d %8d %8d %8d %7.1f%%  %-6s" % (
            name, copies, total, layout_counts["L"], layout_counts["SL"], 100 * (value or 0),
            "FAIL" if bad else "PASS"))
        if value is None:
            failures.append("%s has no placed standard cells" % name)
        elif bad:
            failures.append("%s: SLVT %.1f%% above %.0f%%" % (name, 100 * value, 100 * limit))
        if layout_unplaced:
            failures.append("%s: %d standard cells not placed" % (name, layout_unplaced))
        if layout_counts["R"]:
            print("vt: %s has %d RVT cells" % (name, layout_counts["R"]))
        print("vt: %s leaves out %d taps, fillers and decaps" % (name, layout_physical))
    if args.block:
        value, total = share(whole)
        bad = value is None or value > limit
        print("%-24s %6s %8d %8d %8d %7.1f%%  %-6s" % ("whole die", "", total, whole["L"], whole["SL"],
                                                       100 * (value or 0), "FAIL" if bad else "PASS"))
        if bad:
            failures.append("whole die: SLVT above %.0f%%" % (100 * limit))

    for failure in failures:
        print("vt: " + failure)
    if failures:
        print("VT FAIL: limit %.0f%% SLVT" % (100 * limit))
        return 1
    print("VT PASS: limit %.0f%% SLVT" % (100 * limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
