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
RESET = re.compile(r"MBIST reset=(\S+) first done=(\S+) fail=([01xzXZ]+) starts=(\d+) enable=(\S+)")
TIMING = re.compile(r"MBIST timing request_to_enable=(-?\d+) start_to_done=(-?\d+) enable_cycles=(-?\d+)")

# Reset cases of the top's runs: the runs that the slices must start, and
# whether the status read last still holds the run's result. A TAP reset
# clears it; a core reset leaves it, and one during a run starts the run
# again. A core reset between done and the status copy may let the copy
# through or start the run again.
RESET_CASES = {
    "none": ({1}, True),
    "core_run": ({2}, True),
    "core_between": ({1, 2}, True),
    "core_after": ({1}, True),
    "tap_run": ({1}, False),
    "tap_after": ({1}, False),
}


def macro_paths(level):
    """Instance path of every fail flag, in flag order."""
    if level == "slice":
        return ["u_buffer.%s.u_macro" % macro for macro in MACROS]
    return ["u_slice_%d.u_buffer.%s.u_macro" % (index, macro) for index in range(SLICES) for macro in MACROS]


def flag_name(level, index):
    if level == "slice":
        return MACROS[index]
    return "u_slice_%d.%s" % (index // len(MACROS), MACROS[index % len(MACROS)])


def split_run(run):
    """Reset case and fault of a run's name (core_run-u_slice_1.u_sram_d1)."""
    case, _, fault = run.rpartition("-")
    return case or "none", fault


def expected_flags(level, run):
    # A run is named after its fault, with dots between the parts that the
    # macro model looks for in its instance path
    _, fault = split_run(run)
    if fault == "clean":
        return set()
    parts = fault.split(".")
    return {index for index, path in enumerate(macro_paths(level)) if all(part in path for part in parts)}


def read_flags(level, text, notes, what):
    """Set flags of a flag string, or None with a note."""
    width = len(macro_paths(level))
    if len(text) != width:
        notes.append("%s: %d flags, wants %d" % (what, len(text), width))
        return None
    if re.search(r"[xz]", text, re.I):
        notes.append("%s: flags unknown: %s" % (what, text))
        return None
    return {index for index, flag in enumerate(reversed(text)) if flag == "1"}


def flag_list(level, flags):
    return ", ".join(flag_name(level, index) for index in sorted(flags)) or "none"


def judge_run(level, path):
    """Planted fault, flags set, cycles and faults of one run's log."""
    result = held = reset = timing = None
    finished = False
    for line in open(path):
        result = RESULT.search(line) or result
        held = HELD.search(line) or held
        reset = RESET.search(line) or reset
        timing = TIMING.search(line) or timing
        finished = finished or line.strip() == "MBIST RUN DONE"
    if result is None or not finished:
        return "-", "-", "-", "-", ["no result in %s" % path]

    run = os.path.splitext(os.path.basename(path))[0]
    case, fault = split_run(run)
    planted, done, flags, cycles = result.group(1), result.group(2), result.group(3), result.group(4)
    notes = []
    expected = expected_flags(level, run)
    if fault != "clean" and not expected:
        notes.append("run %s names no macro" % run)
    if case not in RESET_CASES:
        notes.append("unknown reset case %s" % case)
        return planted, "-", cycles, "-", notes
    starts, keeps = RESET_CASES[case]

    # The status read last: the result, or all clear after a TAP reset
    failed = read_flags(level, flags, notes, "status")
    failed_text = "-" if failed is None else flag_list(level, failed)
    wanted_done, wanted = ("1", expected) if keeps else ("0", set())
    if done != wanted_done:
        notes.append("done is %s" % done)
    if failed is not None and failed != wanted:
        notes.append("wants %s" % flag_list(level, wanted))

    if level == "slice":
        if held is None:
            notes.append("no hold result")
        elif held.group(1) != held.group(2):
            notes.append("done or flags held %s of %s cycles" % (held.group(1), held.group(2)))
        elif held.group(3) != "0":
            notes.append("done is %s after mbist_en falls" % held.group(3))
        return planted, failed_text, cycles, cycles, notes

    if reset is None or reset.group(1) != case:
        notes.append("no reset line for case %s" % case)
        return planted, failed_text, cycles, "-", notes
    if int(reset.group(4)) not in starts:
        notes.append("%s starts at the slices, wants %s" % (reset.group(4), " or ".join(map(str, sorted(starts)))))
    if reset.group(5) != "0":
        notes.append("mbist_en is %s at the end" % reset.group(5))
    if case.endswith("_after"):
        first = read_flags(level, reset.group(3), notes, "first read")
        if reset.group(2) != "1" or (first is not None and first != expected):
            notes.append("first read before the reset is not the result")
    march = timing.group(2) if timing is not None else "-"
    return planted, failed_text, cycles, march, notes


def main():
    parser = argparse.ArgumentParser(description="Judge March C- runs of a slice or of the top.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failures = 0
    covered = set()
    clean = 0
    # cycles: from the start to the result read (slice) or to the first
    # status read that saw done (top); march: from the slices' start to
    # their done
    print("%-34s %-22s %-22s %7s %6s  %-6s %s" % ("run", "planted", "failed", "cycles", "march", "result", "note"))
    for path in args.logs:
        run = os.path.splitext(os.path.basename(path))[0]
        if not os.path.exists(path):
            planted, failed, cycles, march, notes = "-", "-", "-", "-", ["no log %s" % path]
        else:
            planted, failed, cycles, march, notes = judge_run(args.level, path)
        if not notes and split_run(run)[0] == "none":
            covered |= expected_flags(args.level, run)
            clean += run == "clean"
        failures += bool(notes)
        print("%-34s %-22s %-22s %7s %6s  %-6s %s" % (run, planted, failed, cycles, march,
                                                      "FAIL" if notes else "PASS", "; ".join(notes)))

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
