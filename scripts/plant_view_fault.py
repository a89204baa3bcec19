#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_view_fault.py    copy of a view with one planted fault
# ----------------------------------------------------------------------------
"""Write a copy of a LEF with one pin moved, or of a Liberty file with one
port's timing arc changed, for the view checks to fail on."""

import argparse
import re
import sys


def move_pin(text, pin, dx):
    start = text.find(f"\n  PIN {pin}\n")
    end = text.find(f"\n  END {pin}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"plant_view_fault.py: no PIN {pin}")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        return f"RECT  {x1 + dx:.3f} {y1:g} {x2 + dx:.3f} {y2:g} ;"

    body, count = re.subn(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shift, text[start:end])
    if not count:
        sys.exit(f"plant_view_fault.py: PIN {pin} has no RECT")
    return text[:start] + body + text[end:], count


def change_arc(text, pin, delta):
    """Adds delta to the delays or checks of the pin's first timing group."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"plant_view_fault.py: no pin {pin}")
    group = text.find("timing()", start)
    depth, index = 0, text.find("{", group)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                break
        index += 1
    body = text[group:index]

    def shift_table(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:g}", match.group(2))
        return match.group(1) + values

    changed, count = re.subn(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values)(\([^)]*\))",
                             shift_table, body)
    if not count:
        sys.exit(f"plant_view_fault.py: pin {pin} has no delay or check table in its first timing group")
    return text[:group] + changed + text[index:], count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("lef", "lib"))
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um, for a LEF pin")
    parser.add_argument("--delta", type=float, default=0.0, help="ps, for a Liberty arc")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.kind == "lef":
        text, count = move_pin(text, args.pin, args.dx)
        print(f"plant_view_fault.py: {args.pin} moved by {args.dx} um ({count} shapes) in {args.out}")
    else:
        text, count = change_arc(text, args.pin, args.delta)
        print(f"plant_view_fault.py: {args.pin} first arc {args.delta:+g} ps ({count} tables) in {args.out}")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
