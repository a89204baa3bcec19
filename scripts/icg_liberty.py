#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# icg_liberty.py    run-time copy of a kit Liberty file with free ICG clock arcs
# ----------------------------------------------------------------------------
"""Copy a Liberty file, dropping the 'when' condition from the timing arcs
of every clock-gate output pin (a pin with clock_gate_out_pin : true) that
the scan enable SE opens.

The kit's ICG cells make their CLK to GCLK arc conditional on
'(ENA) + (!ENA * SE)'. The open timer evaluates that condition against case
analysis and drops the arc where SE is held at 1 (scan shift), so that no
clock reaches the registers behind the gates. Without the condition the
gated clock passes in every mode, as the cell does. Exit 1 if no arc was
changed, 2 if the input can't be read."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        opener = gzip.open if args.source.endswith(".gz") else open
        with opener(args.source, "rt") as handle:
            lines = handle.read().splitlines(keepends=True)
    except OSError as error:
        print(f"icg_liberty: cannot read {args.source}: {error}")
        return 2

    # A stack of open groups: [kind, is a clock-gate output pin]
    stack, out, dropped = [], [], 0
    for line in lines:
        match = GROUP.match(line)
        if match:
            stack.append([match.group(1), False])
        elif re.match(r"^\s*clock_gate_out_pin\s*:\s*true\s*;", line) and stack and stack[-1][0] == "pin":
            stack[-1][1] = True
        elif (re.match(r"^\s*when\s*:", line) and len(stack) >= 2 and stack[-1][0] == "timing"
              and stack[-2][0] == "pin" and stack[-2][1] and re.search(r"(?<!!)\bSE\b", line)):
            # The arc of the open gate (enabled, or in scan by SE); the arcs
            # of the closed gate keep their condition
            dropped += 1
            continue
        out.append(line)
        for _ in range(line.count("}")):
            if stack:
                stack.pop()

    if not dropped:
        print(f"icg_liberty: {args.source} has no conditional clock-gate arc")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"icg_liberty: {args.out}: {dropped} conditions dropped from clock-gate output arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
