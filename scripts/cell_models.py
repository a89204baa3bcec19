#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py    kit cell models for each threshold flavour
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

# The kit ships its Verilog models for RVT only. The LVT and SLVT cells
# have the same functions, so each model is repeated under their names.
KIT_SUFFIX = "_ASAP7_75t_R"

BLOCK = re.compile(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b[^\n]*\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models under every flavour's names.")
    parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))
    paths += [path for path in [os.path.join(args.models, "empty.v")] if os.path.exists(path)]
    if not paths:
        sys.exit("cell_models: no models in %s" % args.models)

    modules = {}
    primitives = {}
    for path in paths:
        for match in BLOCK.finditer(open(path).read()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith(KIT_SUFFIX):
                modules.setdefault(name[:-len(KIT_SUFFIX)], match.group(0))
    if not modules:
        sys.exit("cell_models: no cell modules found")

    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives.values()
    for base, text in sorted(modules.items()):
        for flavour in args.flavours:
            lines.append(text.replace(base + KIT_SUFFIX, "%s_ASAP7_75t_%s" % (base, flavour), 1))
    lines.append("`endcelldefine")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cell models: %d cells in %d flavours, %d primitives -> %s"
          % (len(modules), len(args.flavours), len(primitives), args.out))


if __name__ == "__main__":
    main()
