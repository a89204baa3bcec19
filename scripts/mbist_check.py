#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mbist_check.py    judge March C- runs against their planted faults
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

MACROS = ["u_sram_d%d" % index for index in range(8)] + ["u_sram_tag"]
SLICES = 8

RESULT = re.compile(r"MBIST fault=(\S+) done=(\S+) fail=([01xzXZ]+) cycles=(\d+)")
HELD = re.compile(r"MBIST held=(\d+) of (\d+), done after the enable falls=(\S+)")


def macro_paths(level):
    """Instance path of every fail flag, in flag order."""
    if level == "slice":
        return ["u_buffer.%s.u_macro" % macro for macro in MACROS]
    return ["u_slice_%d.u_buffer.%s.u_macro" % (index, macro) for index in range(SLICES) for macro in MACROS]


def flag_name(level, index):
    if level == "slice":
        return MACROS[index]
    return "u_slice_%d.%s" % (index // len(MACROS), MACROS[index % len(MACROS)])


def expected_flags(level, run):
    # A run is named after its fault, with dots between the parts that the
    # macro model looks for in its instance path
    if run == "clean":
        return set()
    parts = run.split(".")
    return {index for index, path in enumerate(macro_paths(level)) if all(part in path for part in parts)}


def flag_list(level, flags):
    return ", ".join(flag_name(level, index) for index in sorted(flags)) or "none"


def judge_run(level, path):
    """Planted fault, flags set, cycles and faults of one run's log."""
    result = held = None
    finished = False
    for line in open(path):
        result = RESULT.search(line) or result
        held = HELD.search(line) or held
        finished = finished or line.strip() == "MBIST RUN DONE"
    if result is None or not finished:
        return "-", "-", "-", ["no result in %s" % path]

    run = os.path.splitext(os.path.basename(path))[0]
    planted, done, flags, cycles = result.group(1), result.group(2), result.group(3), result.group(4)
    notes = []
    expected = expected_flags(level, run)
    if run != "clean" and not expected:
        notes.append("run %s names no macro" % run)
    if done != "1":
        notes.append("done is %s" % done)
    width = len(macro_paths(level))
    failed_text = "-"
    if len(flags) != width:
        notes.append("%d flags, wants %d" % (len(flags), width))
    elif re.search(r"[xz]", flags, re.I):
        notes.append("flags unknown: %s" % flags)
    else:
        failed = {index for index, flag in enumerate(reversed(flags)) if flag == "1"}
        failed_text = flag_list(level, failed)
        if failed != expected:
            notes.append("wants %s" % flag_list(level, expected))
    if level == "slice":
        if held is None:
            notes.append("no hold result")
        elif held.group(1) != held.group(2):
            notes.append("done or flags held %s of %s cycles" % (held.group(1), held.group(2)))
        elif held.group(3) != "0":
            notes.append("done is %s after mbist_en falls" % held.group(3))
    return planted, failed_text, cycles, notes


def main():
    parser = argparse.ArgumentParser(description="Judge March C- runs of a slice or of the top.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failures = 0
    covered = set()
    clean = 0
    print("%-22s %-22s %-22s %7s  %-6s %s" % ("run", "planted", "failed", "cycles", "result", "note"))
    for path in args.logs:
        run = os.path.splitext(os.path.basename(path))[0]
        if not os.path.exists(path):
            planted, failed, cycles, notes = "-", "-", "-", ["no log %s" % path]
        else:
            planted, failed, cycles, notes = judge_run(args.level, path)
        if not notes:
            covered |= expected_flags(args.level, run)
            clean += run == "clean"
        failures += bool(notes)
        print("%-22s %-22s %-22s %7s  %-6s %s" % (run, planted, failed, cycles, "FAIL" if notes else "PASS",
                                                  "; ".join(notes)))

    print("mbist: %d runs, planted faults caught in %d of %d macros"
          % (len(args.logs), len(covered), len(macro_paths(args.level))))
    if not clean:
        print("mbist: no passing run without a fault")
    if failures or not clean:
        print("MBIST FAIL: %d of %d runs" % (failures, len(args.logs)))
        return 1
    print("MBIST PASS: %d runs" % len(args.logs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
