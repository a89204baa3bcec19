#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py    design JSON and bench runs of a patched copy
# ----------------------------------------------------------------------------
import argparse
import json
import os
import sys


def load(path):
    with open(path) as handle:
        return json.load(handle)


# Bench runs, one a line, with '|' between the plusargs of a run
def print_runs(arguments):
    for run in load(arguments.design)["bench"]["plusargs"]:
        print("|".join(run.split()))


# Design files then bench files, the RTL optionally from another JSON
def print_files(arguments):
    bench = load(arguments.bench)
    rtl = load(arguments.rtl) if arguments.rtl else bench
    print(" ".join(rtl["files"] + bench["bench"]["files"]))


# Copy of the design JSON whose sources are those of the patched copy
def write_design(arguments):
    design = load(arguments.design)

    def moved(path):
        return os.path.join(arguments.source, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for run in arguments.run:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"eco_design: run '{run}' is already listed")
        design["bench"]["plusargs"].append(run)

    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: no {path} in the patched copy")

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

runs = commands.add_parser("runs")
runs.add_argument("design")
runs.set_defaults(action=print_runs)

files = commands.add_parser("files")
files.add_argument("--bench", required=True)
files.add_argument("--rtl")
files.set_defaults(action=print_files)

write = commands.add_parser("write")
write.add_argument("--design", required=True)
write.add_argument("--source", required=True)
write.add_argument("--run", action="append", default=[])
write.add_argument("--out", required=True)
write.set_defaults(action=write_design)

arguments = parser.parse_args()
arguments.action(arguments)
