#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_views.py    run-time Liberty views of the register-file macro
# ----------------------------------------------------------------------------
"""Write the macro's Liberty views for SS, TT and FF into a build folder.

The kit ships one typical view with placeholder power tables. Every view
written here has its power groups removed, because the macro power is added
at sign-off as a fixed figure. The slow and fast views scale the typical
delays, output transitions and setup and hold times by the ratio that the
kit's own standard cells show between the corners.
"""

import argparse
import math
import os
import re
import sys

MACRO = "fakeregfile_64x64"

# Reference arcs for the corner ratio
REFERENCE_ARCS = [
    ("SEQ", "220123", "DFFHQNx1", "QN", "CLK"),
    ("INVBUF", "220122", "INVx2", "Y", "A"),
]

CORNERS = {
    "ss": {"kit": "SS", "voltage": 0.63, "temperature": 100.0},
    "tt": {"kit": "TT", "voltage": 0.70, "temperature": 25.0},
    "ff": {"kit": "FF", "voltage": 0.77, "temperature": 0.0},
}

SCALED_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                 "rise_constraint", "fall_constraint")
POWER_GROUPS = ("internal_power", "leakage_power", "switching_power")


def read_text(path):
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the closing brace of the group whose '{' is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def find_group(text, pattern, start=0, end=None):
    match = re.compile(pattern).search(text, start, end if end is not None else len(text))
    if not match:
        return None
    return match.start(), group_end(text, match.start())


def table_values(block, table):
    span = find_group(block, r"\b%s\s*\(" % table)
    if span is None:
        raise ValueError("no %s table" % table)
    body = block[span[0]:span[1]]
    values = re.search(r"values\s*\(([^)]*)\)", body).group(1)
    return [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values)]


def arc_delays(library, cell, output, related):
    span = find_group(library, r"cell\s*\(\s*%s_ASAP7_75t_L\s*\)" % cell)
    if span is None:
        raise ValueError("cell %s not found" % cell)
    cell_text = library[span[0]:span[1]]
    pin = find_group(cell_text, r"pin\s*\(\s*%s\s*\)" % output)
    pin_text = cell_text[pin[0]:pin[1]]
    position = 0
    while True:
        timing = find_group(pin_text, r"timing\s*\(\s*\)", position)
        if timing is None:
            raise ValueError("no arc %s to %s in %s" % (related, output, cell))
        block = pin_text[timing[0]:timing[1]]
        if re.search(r'related_pin\s*:\s*"?%s"?\s*;' % related, block):
            return table_values(block, "cell_rise") + table_values(block, "cell_fall")
        position = timing[1]


def corner_ratio(kit_lib, corner):
    """Geometric mean over the reference arcs of the corner's delay over TT."""
    logs = []
    lines = []
    for group, date, cell, output, related in REFERENCE_ARCS:
        suffix = ".lib" if group == "SEQ" else ".lib.gz"
        name = "asap7sc7p5t_%s_LVT_%%s_nldm_%s%s" % (group, date, suffix)
        typical = arc_delays(read_text(os.path.join(kit_lib, name % "TT")), cell, output, related)
        other = arc_delays(read_text(os.path.join(kit_lib, name % corner)), cell, output, related)
        ratios = [slow / fast for slow, fast in zip(other, typical)]
        mean = math.exp(sum(math.log(r) for r in ratios) / len(ratios))
        logs.append(math.log(mean))
        lines.append("%s %s->%s: %s/TT = %.4f over %d table entries (min %.4f, max %.4f)"
                     % (cell, related, output, corner, mean, len(ratios), min(ratios), max(ratios)))
    ratio = math.exp(sum(logs) / len(logs))
    return ratio, lines


def strip_power(text):
    for group in POWER_GROUPS:
        while True:
            span = find_group(text, r"\b%s\s*\(\s*\)\s*\{" % group)
            if span is None:
                break
            line_start = text.rfind("\n", 0, span[0]) + 1
            text = text[:line_start] + text[span[1]:].lstrip(" ")
            if text[line_start:line_start + 1] == "\n":
                text = text[:line_start] + text[line_start + 1:]
    text = re.sub(r"\n\s*cell_leakage_power\s*:[^;]*;", "", text)
    return text


def scale_tables(text, factor):
    def scale_values(match):
        numbers = re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?",
                         lambda number: "%.4f" % (float(number.group(0)) * factor),
                         match.group(2))
        return match.group(1) + numbers + match.group(3)

    for table in SCALED_TABLES:
        position = 0
        while True:
            span = find_group(text, r"\b%s\s*\(" % table, position)
            if span is None:
                break
            block = text[span[0]:span[1]]
            block = re.sub(r"(values\s*\()([^)]*)(\))", scale_values, block)
            text = text[:span[0]] + block + text[span[1]:]
            position = span[0] + len(block)
    return text


def set_corner(text, corner):
    settings = CORNERS[corner]
    condition = "%s_%.2fV_%dC" % (corner, settings["voltage"], settings["temperature"])
    text = re.sub(r"library\s*\(\s*%s\s*\)" % MACRO, "library(%s_%s)" % (MACRO, corner), text, count=1)
    text = re.sub(r"nom_temperature\s*:[^;]*;", "nom_temperature : %.3f;" % settings["temperature"], text)
    text = re.sub(r"nom_voltage\s*:[^;]*;", "nom_voltage : %.2f;" % settings["voltage"], text)
    text = re.sub(r"operating_conditions\s*\(\s*[^)]*\)\s*\{[^}]*\}",
                  "operating_conditions(%s) {\n        process : 1;\n        temperature : %.3f;\n"
                  "        voltage : %.2f;\n        tree_type : balanced_tree;\n    }"
                  % (condition, settings["temperature"], settings["voltage"]), text)
    text = re.sub(r"default_operating_conditions\s*:[^;]*;",
                  "default_operating_conditions : %s;" % condition, text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit-lib", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = read_text(os.path.join(args.kit_lib, MACRO + ".lib"))
    plain = strip_power(source)
    if re.search(r"\b(?:internal_power|leakage_power)\s*\(|\bcell_leakage_power\s*:", plain):
        sys.exit("macro_views: power groups left in the view")

    os.makedirs(args.out, exist_ok=True)
    record = ["Corner ratios of %s, measured on the kit's LVT cells (TT view scaled)" % MACRO]
    for corner in ("ss", "tt", "ff"):
        if corner == "tt":
            ratio = 1.0
        else:
            ratio, lines = corner_ratio(args.kit_lib, CORNERS[corner]["kit"])
            record.extend(lines)
        record.append("%s ratio %.4f" % (corner.upper(), ratio))
        view = set_corner(scale_tables(plain, ratio), corner)
        path = os.path.join(args.out, "%s_%s.lib" % (MACRO, corner))
        with open(path, "w") as handle:
            handle.write("/* Run-time view: power groups removed, timing x %.4f of the kit's typical view */\n"
                         % ratio)
            handle.write(view)
        record.append("wrote %s" % path)

    with open(os.path.join(args.out, MACRO + "_ratios.txt"), "w") as handle:
        handle.write("\n".join(record) + "\n")
    print("\n".join(record))


if __name__ == "__main__":
    main()
