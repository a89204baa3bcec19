#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top.py    check the top's floorplan and placement in a DEF
# ----------------------------------------------------------------------------
"""Check a DEF of nemunas_wb against its floorplan settings; exit 1 on a fault."""

import argparse
import re
import statistics
import sys

BANK_BUSES = {"alu_data": 512, "alu_mask": 16, "bank_data": 512, "bank_mask": 16}


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_size(path, master):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"check_top.py: no SIZE of {master} in {path}")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    parse_statement(design, section, statement)
                    statement = []
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        master = words[2]
        for key in ("PLACED", "FIXED", "FIRM", "COVER"):
            if key in words:
                at = words.index(key)
                design["components"][name] = (master, float(words[at + 2]), float(words[at + 3]),
                                              words[at + 5])
                return
        design["components"][name] = (master, None, None, None)
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                design["pins"][name] = (layer, float(words[at + 2]), float(words[at + 3]))
                return
        design["pins"][name] = (layer, None, None)
    elif section == "NETS":
        members = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                members.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
                index += 4
            else:
                index += 1
        design["nets"][name] = members


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {text}")
        if not ok:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    units = design["units"]
    comps = design["components"]
    pins = design["pins"]
    die_width = design["die"][2] / units
    die_height = design["die"][3] / units
    checks = Checks()

    # Slices
    slices = {}
    for name, (master, x, y, orient) in comps.items():
        match = re.match(r"^u_slice_(\d)$", name)
        if match and master == settings["slice_master"]:
            slices[int(match.group(1))] = (x / units, y / units, orient)
    checks.report("slices", len(slices) == 8, f"{len(slices)} of 8 slices placed")
    if len(slices) != 8:
        return 1
    slice_width, slice_height = read_size(args.slice_lef, settings["slice_master"])
    columns = int(settings["slice_columns"])
    west = [slices[c][0] for c in range(columns)]

    rows_ok = all(slices[c][0] == slices[c + columns][0] for c in range(columns))
    checks.report("columns", rows_ok, "north and south slices share their columns")
    north_ok = all(slices[c][2] == "N" for c in range(columns))
    south_ok = all(slices[c + columns][2] == "FS" for c in range(columns))
    checks.report("orientation", north_ok and south_ok,
                  "slices 0 to 3 R0 in the north row, 4 to 7 MX in the south row")
    checks.report("lane order", west == sorted(west), "slices 0 to 3 and 4 to 7 run west to east")
    channels = [b - a - slice_width for a, b in zip(west, west[1:])]
    checks.report("channels", max(channels) <= float(settings["slice_channel_max"]) + 1e-6,
                  f"{min(channels):.3f} to {max(channels):.3f} um between slices "
                  f"(at most {settings['slice_channel_max']})")
    channel = max(channels)

    # Bands
    south_y = slices[columns][1]
    north_y = slices[0][1]
    bands = {
        "west head": (west[0], "head_width", 1.0),
        "east column": (die_width - west[-1] - slice_width, "east_width", 1.0),
        "spine": (north_y - south_y - slice_height, "spine_height", 0.3),
        "south strip": (south_y, "strip_height", 0.3),
        "north strip": (die_height - north_y - slice_height, "strip_height", 0.3),
    }
    for band, (size, key, tolerance) in bands.items():
        planned = float(settings[key])
        checks.report(band, abs(size - planned) <= tolerance,
                      f"{size:.3f} um (planned {planned:g})")

    # Pins by edge
    def edge_of(x, y):
        if x is None:
            return None
        if x <= 1.0:
            return "west"
        if x >= die_width - 1.0:
            return "east"
        if y <= 1.0:
            return "south"
        if y >= die_height - 1.0:
            return "north"
        return "inside"

    wanted = {}
    for name in pins:
        base = name.split("[")[0]
        if base.startswith("ret_") or base in ("scan_in", "scan_en", "test_mode", "clk", "rst_n"):
            wanted[name] = "west"
        elif base.startswith("rel_") or base in ("hold_alu", "tck", "tms", "tdi", "tdo", "trst_n",
                                                  "scan_out"):
            wanted[name] = "east"
    misplaced = [name for name, edge in wanted.items()
                 if edge_of(pins[name][1] / units, pins[name][2] / units) != edge]
    checks.report("west and east pins", not misplaced,
                  f"{len(wanted) - len(misplaced)} of {len(wanted)} on their edge"
                  + (f"; first misplaced {misplaced[:3]}" if misplaced else ""))

    # ALU and bank pins over their slice, lanes west to east
    bad_edge, bad_span, bad_order = [], [], []
    for bus, width in list(BANK_BUSES.items()) + [("alu_addr", 12), ("bank_addr", 12),
                                                  ("alu_valid", 1), ("bank_valid", 1)]:
        for bank in range(8):
            lane_x = {}
            for bit in range(width):
                name = f"{bus}[{bank * width + bit}]"
                if name not in pins:
                    continue
                layer, x, y = pins[name]
                x, y = x / units, y / units
                edge = "north" if bank < columns else "south"
                if edge_of(x, y) != edge:
                    bad_edge.append(name)
                left = slices[bank][0]
                if not left - 0.5 <= x <= left + slice_width + 0.5:
                    bad_span.append(name)
                if bus in BANK_BUSES:
                    lane = bit // (width // 16)
                    lane_x.setdefault(lane, []).append(x)
            means = [statistics.mean(lane_x[lane]) for lane in sorted(lane_x)]
            if means != sorted(means):
                bad_order.append(f"{bus} bank {bank}")
    checks.report("bank pin edges", not bad_edge,
                  "ALU and bank pins of slices 0 to 3 north, 4 to 7 south"
                  + (f"; first misplaced {bad_edge[:3]}" if bad_edge else ""))
    checks.report("bank pins over slice", not bad_span,
                  "each within its slice's span" + (f"; outside: {bad_span[:3]}" if bad_span else ""))
    checks.report("bank pin lanes", not bad_order,
                  "lanes run west to east" + (f"; out of order: {bad_order[:3]}" if bad_order else ""))

    # Regions: registers in the west head and the east column
    def registers(patterns):
        found = []
        for name, (master, x, y, orient) in comps.items():
            if x is None or not ("DFF" in master or master.startswith("SDF")):
                continue
            if any(re.match(pattern.replace(".", r"\.").replace("*", ".*") + "$", name)
                   for pattern in patterns.split()):
                found.append((name, x / units))
        return found

    head_regs = registers(settings["head_patterns"])
    outside = [name for name, x in head_regs if x > west[0]]
    checks.report("west head registers", head_regs and not outside,
                  f"{len(head_regs) - len(outside)} of {len(head_regs)} router registers in the head")
    east_regs = registers(settings["east_patterns"])
    outside = [name for name, x in east_regs if x < west[-1] + slice_width]
    checks.report("east column registers", east_regs and not outside,
                  f"{len(east_regs) - len(outside)} of {len(east_regs)} release, TAP and MBIST "
                  "registers in the east column")

    # Drop muxes: the cells that drive each slice's in_* pins stand in its
    # half of the spine at its column
    spine_low = south_y + slice_height
    spine_high = north_y
    spine_middle = (spine_low + spine_high) / 2
    total, off = 0, []
    for net, members in design["nets"].items():
        targets = [comp for comp, pin in members
                   if comp.startswith("u_slice_") and pin.startswith("in_") and pin != "in_credit"]
        if not targets:
            continue
        index = int(targets[0].split("_")[-1])
        left = slices[index][0]
        low, high = (spine_middle, spine_high) if index < columns else (spine_low, spine_middle)
        for comp, pin in members:
            if comp.startswith("u_slice_") or comp == "PIN" or comps.get(comp, (None, None))[1] is None:
                continue
            x, y = comps[comp][1] / units, comps[comp][2] / units
            total += 1
            if not (left - channel <= x <= left + slice_width + channel and low - 1.0 <= y <= high + 1.0):
                off.append(comp)
    checks.report("drop muxes", total > 0 and len(off) <= 0.01 * total,
                  f"{total - len(off)} of {total} drivers of slice inputs in their slice's half of "
                  "the spine at its column (1% may stray)")

    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
