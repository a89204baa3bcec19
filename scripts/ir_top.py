#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_top.py    inputs and verdict of the top's own drop run
# ----------------------------------------------------------------------------
"""Inputs and verdict of flow/nemunas_wb/ir.tcl."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir-top: FAIL: {message}")
    sys.exit(1)


def tcl_words(text):
    """The double-quoted words of a Tcl list, escapes removed."""
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def setting(script, name, path):
    match = re.search(r"^set ::so::%s (.*)$" % name, script, re.M)
    if not match:
        fail(f"{path} sets no {name}")
    return match.group(1)


def write_inputs(args):
    config = tomllib.loads(Path(args.config).read_text())
    sources = config.get("power", {}).get("sources", {})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    script_path = Path(args.signoff_ir) / "VDD.tcl"
    if not script_path.is_file():
        fail(f"{script_path} is missing: run sign-off's drop check first")
    script = script_path.read_text()

    volts_words = tcl_words(setting(script, "volts", script_path))
    if len(volts_words) != 1:
        fail(f"{script_path}: supply voltage not read")
    volts = float(volts_words[0])

    watts = tcl_words(setting(script, "watts", script_path))
    ohms = tcl_words(setting(script, "ohms", script_path))
    if not watts or len(watts) % 2 or not ohms or len(ohms) % 2:
        fail(f"{script_path}: powers or resistances not read")
    with open(out / "watts.txt", "w") as fh:
        for name, value in zip(watts[::2], watts[1::2]):
            fh.write(f"{name} {float(value):.9e}\n")
    with open(out / "ohms.txt", "w") as fh:
        for layer, value in zip(ohms[::2], ohms[1::2]):
            fh.write(f"{layer} {float(value)}\n")

    for net in NETS:
        points = sources.get(net)
        if not points:
            fail(f"{args.config} gives no feed points for {net}")
        level = volts if net == "VDD" else 0.0
        with open(out / f"{net}.vsrc", "w") as fh:
            for layer, x, y in points:
                fh.write(f"{x}, {y}, {args.size}, {level}\n")
    (out / "volts.txt").write_text(f"{volts}\n")
    total = sum(float(value) for value in watts[1::2])
    print(f"ir-top: {len(watts) // 2} instance powers, {total * 1e3:.1f} mW, "
          f"{volts} V, {len(sources['VDD'])} and {len(sources['VSS'])} feed points")


def worst_pin(path, net, volts):
    """The pin farthest from its rail, with its place."""
    if not path.is_file():
        fail(f"{path} is missing")
    worst = None
    with open(path) as fh:
        next(fh)
        for line in fh:
            instance, _, layer, x, y, voltage = line.rstrip("\n").split(",")
            drop = volts - float(voltage) if net == "VDD" else float(voltage)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, layer, x, y)
    if worst is None:
        fail(f"{path} holds no pins")
    drop, instance, layer, x, y = worst
    return f"{instance} ({float(x):.1f}, {float(y):.1f}) {drop * 1e3:.2f} mV"


def check(args):
    limits = tomllib.loads(Path(args.limits).read_text())
    limit = args.limit if args.limit is not None else limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"{args.limits} gives no ir_drop_pct")
    volts = float(Path(args.out, "volts.txt").read_text())
    failed = False
    for net in NETS:
        log = Path(args.out) / f"{net}.log"
        if not log.is_file():
            fail(f"{log} is missing")
        text = log.read_text()
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+)\s*V", text, re.M)
        if not worst:
            fail(f"{log} reports no worst drop")
        percent = 100.0 * float(worst.group(1)) / volts
        verdict = "pass" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir-top: {net} worst drop {float(worst.group(1)) * 1e3:.2f} mV, "
              f"{percent:.2f}% (limit {limit}%) {verdict}")
        print(f"ir-top: {net} worst pin {worst_pin(Path(args.out) / f'{net}.voltage.csv', net, volts)}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    inputs = steps.add_parser("inputs")
    inputs.add_argument("--config", required=True)
    inputs.add_argument("--signoff-ir", required=True)
    inputs.add_argument("--out", required=True)
    inputs.add_argument("--size", type=float, default=2.0, help="feed point square, um")
    verdict = steps.add_parser("check")
    verdict.add_argument("--limits", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--limit", type=float, help="percent, in place of the specification's")
    args = parser.parse_args()
    if args.step == "inputs":
        write_inputs(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
