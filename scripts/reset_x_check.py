#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x_check.py    judge the unknowns left on outputs after reset
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

OUTPUT = re.compile(r"RESET_X (\S+) unknown=(\d+) first=(-?\d+)")
SUMMARY = re.compile(r"RESET_X checked (\d+) outputs from edge (\d+) to (\d+), rst_n released at edge (\d+)")


def main():
    parser = argparse.ArgumentParser(description="Judge a reset run's record of unknown outputs.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--min-outputs", type=int, default=1)
    args = parser.parse_args()
    if not os.path.exists(args.log):
        sys.exit("reset: no log %s" % args.log)

    outputs = {}
    summary = None
    for line in open(args.log):
        match = OUTPUT.search(line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        summary = SUMMARY.search(line) or summary

    groups = {}
    for name, (unknown, first) in outputs.items():
        group = name.split(".")[0] if name.startswith("u_") else "top"
        groups.setdefault(group, []).append((name, unknown, first))

    print("%-10s %8s %8s  %s" % ("group", "outputs", "unknown", "result"))
    for group in sorted(groups):
        members = groups[group]
        bad = [member for member in members if member[1]]
        print("%-10s %8d %8d  %s" % (group, len(members), len(bad), "FAIL" if bad else "PASS"))
    bad = sorted((member for members in groups.values() for member in members if member[1]),
                 key=lambda member: member[0])
    for name, unknown, first in bad:
        print("  %s unknown in %d samples, first after edge %d" % (name, unknown, first))

    problems = []
    if summary is None:
        problems.append("the run did not finish")
    elif int(summary.group(1)) != len(outputs):
        problems.append("%s outputs checked, %d reported" % (summary.group(1), len(outputs)))
    if len(outputs) < args.min_outputs:
        problems.append("%d outputs reported, wants %d" % (len(outputs), args.min_outputs))
    for problem in problems:
        print("reset: " + problem)
    if summary:
        print("reset: %d outputs sampled from edge %s to %s, rst_n released at edge %s"
              % (len(outputs), summary.group(2), summary.group(3), summary.group(4)))
    if bad or problems:
        print("RESET_X FAIL: %d outputs unknown" % len(bad))
        return 1
    print("RESET_X PASS: %d outputs known" % len(outputs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
