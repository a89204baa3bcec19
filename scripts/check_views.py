#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py    check a block's hand-off views against its layout
# ----------------------------------------------------------------------------
"""Check a block's LEF abstract against its DEF, or its Liberty timing model
against the port slacks of a sign-off run. Exit 1 on a fault, 2 when an input
can't be read."""

import argparse
import bisect
import gzip
import os
import re
import statistics
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ============================================================================
# LEF
# ============================================================================

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


def lef_tokens(path):
    with open_text(path) as handle:
        text = handle.read()
    return [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]


def skip_block(tokens, index, name):
    """Index just past 'END name', from inside the block."""
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise Unreadable(f"LEF block {name} has no END")


def statement(tokens, index):
    """Words up to the next ';' and the index after it."""
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def read_tech(path, dbu):
    """Routing layers with their default width, and the fixed vias' shapes."""
    tokens = lef_tokens(path)
    widths, vias = {}, {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = skip_block(tokens, index + 2, name) - 2
            body = tokens[index + 2:end]
            if word == "LAYER":
                kind = body[body.index("TYPE") + 1] if "TYPE" in body else ""
                if kind == "ROUTING":
                    width = body[body.index("WIDTH") + 1] if "WIDTH" in body else "0"
                    widths[name] = round(float(width) * dbu)
            elif word == "VIA":
                vias[name] = lef_via_shapes(body, dbu)
            index = end + 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = skip_block(tokens, index + 1, word)
        elif word == "END":
            index += 2
        else:
            index = tokens.index(";", index) + 1
    if not widths:
        raise Unreadable(f"no routing layer in {path}")
    return widths, vias


def lef_via_shapes(body, dbu):
    shapes, layer, index = [], None, 0
    while index < len(body):
        if body[index] == "LAYER":
            layer = body[index + 1]
            index += 2
        elif body[index] == "RECT":
            values = [round(float(value) * dbu) for value in body[index + 1:index + 5]]
            shapes.append((layer, box(*values)))
            index += 5
        else:
            index += 1
    return shapes


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_lef_rects(tokens, index, dbu, shapes):
    """LAYER and RECT statements up to the group's END; index after END."""
    layer = None
    while tokens[index] != "END":
        words, index = statement(tokens, index)
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) == 5:
                values = values[1:]
            if len(values) != 4:
                raise Unreadable(f"LEF RECT not understood: {' '.join(words)}")
            shapes.append((layer, box(*[round(float(value) * dbu) for value in values])))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise Unreadable(f"LEF {words[0]} in a pin or obstruction is not handled")
    return index + 1


def read_macro(path, name, dbu):
    tokens = lef_tokens(path)
    try:
        index = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == name) + 2
    except StopIteration:
        raise Unreadable(f"no MACRO {name} in {path}")
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obs": []}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word == "PIN":
            pin_name = tokens[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                if tokens[index] == "PORT":
                    index = read_lef_rects(tokens, index + 1, dbu, pin["shapes"])
                    continue
                words, index = statement(tokens, index)
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
            macro["pins"][pin_name] = pin
            index += 2
        elif word == "OBS":
            index = read_lef_rects(tokens, index + 1, dbu, macro["obs"])
        else:
            words, index = statement(tokens, index)
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * dbu), round(float(words[2]) * dbu))
    if macro["size"] is None:
        raise Unreadable(f"MACRO {name} in {path} has no SIZE")
    return macro


# ============================================================================
# DEF
# ============================================================================

def def_statements(handle):
    """Section keywords, and each '- ...' statement as one list of words."""
    words = []
    for line in handle:
        parts = line.split()
        if not parts:
            continue
        if not words and parts[0] != "-":
            yield parts
            continue
        words.extend(parts)
        if words[-1] == ";":
            yield words
            words = []
    if words:
        raise Unreadable("DEF ends inside a statement")


def transform(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def points(words, index):
    """The values inside '( ... )' at words[index], and the index after it."""
    if words[index] != "(":
        raise Unreadable(f"DEF point expected at '{' '.join(words[index:index + 5])}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    return values, end + 1


def read_def_pin(words, dbu_scale):
    name = words[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    pending, index = [], 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NET":
                pin["net"] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                pin["special"] = True
                index += 2
            elif key == "DIRECTION":
                pin["direction"] = words[index + 2]
                index += 3
            elif key == "USE":
                pin["use"] = words[index + 2]
                index += 3
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    index += 2
                first, index = points(words, index)
                second, index = points(words, index)
                pending.append((layer, [int(first[0]), int(first[1]), int(second[0]), int(second[1])]))
            elif key in ("FIXED", "PLACED", "COVER"):
                (x, y), index = points(words, index + 2)
                orient = words[index]
                index += 1
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = transform(x1, y1, orient)
                    bx, by = transform(x2, y2, orient)
                    pin["shapes"].append((layer, box(int(x) + ax, int(y) + ay, int(x) + bx, int(y) + by)))
                pending = []
            elif key in ("POLYGON", "VIA"):
                raise Unreadable(f"DEF pin {name}: {key} shapes are not handled")
            else:
                index += 2
        else:
            index += 1
    if pending:
        raise Unreadable(f"DEF pin {name} has shapes without a placement")
    return name, pin


def def_via_shapes(words):
    """Shapes of a via of the DEF's VIAS section."""
    shapes = []
    if "VIARULE" in words:
        value = lambda key, count: [int(v) for v in words[words.index(key) + 1:words.index(key) + 1 + count]]
        cut_x, cut_y = value("CUTSIZE", 2)
        space_x, space_y = value("CUTSPACING", 2)
        bottom, cut_layer, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        enclosure = value("ENCLOSURE", 4)
        rows, columns = value("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        origin = value("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
        offset = value("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            x0, y0 = origin[0] + dx, origin[1] + dy
            shapes.append((layer, (x0 - width // 2 - ex, y0 - height // 2 - ey, x0 + width // 2 + ex, y0 + height // 2 + ey)))
    else:
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                first, next_index = points(words, index + 2)
                second, next_index = points(words, next_index)
                shapes.append((layer, box(int(first[0]), int(first[1]), int(second[0]), int(second[1]))))
                index = next_index
            else:
                index += 1
    return shapes


def wire_shapes(words, special, widths, vias, rule_widths):
    """Shapes of one net's routing: segments, vias and patches."""
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
        elif words[index] == "NEW":
            index += 1
        elif words[index] == "+" and words[index + 1] == "VIA" and special:
            raise Unreadable("DEF special-net '+ VIA' is not handled")
        elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON") and special:
            layer = words[index + 2]
            coordinates = []
            index += 3
            while index < len(words) and words[index] == "(":
                values, index = points(words, index)
                coordinates.append((int(values[0]), int(values[1])))
            xs, ys = [p[0] for p in coordinates], [p[1] for p in coordinates]
            yield layer, (min(xs), min(ys), max(xs), max(ys))
            continue
        else:
            index += 1
            continue

        layer = words[index]
        index += 1
        width = rule_widths.get(layer, widths.get(layer, 0))
        if special and index < len(words) and words[index].lstrip("-").isdigit():
            width = int(words[index])
            index += 1
        last = None
        while index < len(words) and words[index] not in ("NEW", ";") and not (
                words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON", "VIA", "USE", "WEIGHT", "SOURCE", "PROPERTY", "NONDEFAULTRULE", "SHIELDNET", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE")):
            word = words[index]
            if word == "(":
                values, index = points(words, index)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
                if last is not None:
                    half = width // 2
                    (x1, y1), (x2, y2) = sorted([last, (x, y)])
                    if y1 == y2:
                        yield layer, (x1 - extension, y1 - half, x2 + extension, y1 + half)
                    elif x1 == x2:
                        y1, y2 = min(y1, y2), max(y1, y2)
                        yield layer, (x1 - half, y1 - extension, x1 + half, y2 + extension)
                    else:
                        yield layer, (x1 - half, min(y1, y2) - half, x2 + half, max(y1, y2) + half)
                last = (x, y)
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                yield layer, box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                index += 7
            elif word == "VIRTUAL":
                values, index = points(words, index + 1)
                last = (int(values[0]), int(values[1]))
            elif word == "+":
                index += 3
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word in vias:
                for via_layer, (x1, y1, x2, y2) in vias[word]:
                    yield via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
                index += 1
            elif re.fullmatch(r"[A-Z]{1,2}", word):
                index += 1
            else:
                raise Unreadable(f"DEF routing word '{word}' not understood")


def check_abstract(args):
    faults = []
    report = []

    with open_text(args.def_file) as handle:
        header = handle.read(4096)
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    if not match:
        raise Unreadable(f"no UNITS in {args.def_file}")
    dbu = int(match.group(1))

    widths, tech_vias = read_tech(args.tech_lef, dbu)
    macro = read_macro(args.lef, args.macro, dbu)
    covers = defaultdict(list)
    for layer, rect in macro["obs"]:
        covers[layer].append(rect)
    for pin in macro["pins"].values():
        for layer, rect in pin["shapes"]:
            covers[layer].append(rect)

    die, pins, vias, rules = None, {}, dict(tech_vias), {}
    uncovered = defaultdict(list)
    counted = defaultdict(int)
    section = None
    with open_text(args.def_file) as handle:
        for words in def_statements(handle):
            if words[0] == "DIEAREA":
                corners = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
                die = (min(c[0] for c in corners), min(c[1] for c in corners),
                       max(c[0] for c in corners), max(c[1] for c in corners))
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif words[0] != "-":
                continue
            elif section == "VIAS":
                vias[words[1]] = def_via_shapes(words)
            elif section == "NONDEFAULTRULES":
                rules[words[1]] = {words[i + 1]: int(words[i + 3]) for i, word in enumerate(words)
                                   if word == "LAYER" and words[i + 2] == "WIDTH"}
            elif section == "PINS":
                name, pin = read_def_pin(words, dbu)
                pins[name] = pin
            elif section in ("SPECIALNETS", "NETS"):
                rule_widths = {}
                if "NONDEFAULTRULE" in words:
                    rule_widths = rules.get(words[words.index("NONDEFAULTRULE") + 1], {})
                for layer, rect in wire_shapes(words, section == "SPECIALNETS", widths, vias, rule_widths):
                    if layer not in widths:
                        continue
                    counted[layer] += 1
                    if not any(c[0] <= rect[0] and c[1] <= rect[1] and c[2] >= rect[2] and c[3] >= rect[3]
                               for c in covers[layer]):
                        uncovered[layer].append((words[1], rect))
            elif section == "BLOCKAGES" and words[1] == "LAYER":
                layer = words[2]
                for i, word in enumerate(words):
                    if word == "RECT":
                        first, after = points(words, i + 1)
                        second, _ = points(words, after)
                        rect = box(int(first[0]), int(first[1]), int(second[0]), int(second[1]))
                        counted[layer] += 1
                        if not any(c[0] <= rect[0] and c[1] <= rect[1] and c[2] >= rect[2] and c[3] >= rect[3]
                                   for c in covers[layer]):
                            uncovered[layer].append(("blockage", rect))

    if die is None or not pins:
        raise Unreadable(f"no DIEAREA or PINS in {args.def_file}")

    # Outline
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != size or macro["origin"] != (-die[0], -die[1]):
        faults.append(f"outline: LEF SIZE {macro['size']} ORIGIN {macro['origin']}, DEF die {die}")
    report.append(f"outline {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um")

    # Pins: names, direction, use and every shape
    shifted = lambda rect: (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])
    shape_count = 0
    for name in sorted(set(pins) | set(macro["pins"])):
        if name not in macro["pins"]:
            faults.append(f"pin {name}: in the DEF, not in the LEF")
            continue
        if name not in pins:
            faults.append(f"pin {name}: in the LEF, not in the DEF")
            continue
        ours, theirs = pins[name], macro["pins"][name]
        if (ours["direction"] or "").upper() != (theirs["direction"] or "").upper():
            faults.append(f"pin {name}: direction {theirs['direction']} in the LEF, {ours['direction']} in the DEF")
        if ours["use"] != theirs["use"]:
            faults.append(f"pin {name}: use {theirs['use']} in the LEF, {ours['use']} in the DEF")
        expected = sorted((layer, shifted(rect)) for layer, rect in ours["shapes"])
        found = sorted(theirs["shapes"])
        shape_count += len(expected)
        if expected != found:
            missing = sorted(set(expected) - set(found))
            extra = sorted(set(found) - set(expected))
            detail = []
            if missing:
                layer, rect = missing[0]
                detail.append(f"{len(missing)} DEF shapes missing, first {layer} {format_rect(rect, dbu)}")
            if extra:
                layer, rect = extra[0]
                detail.append(f"{len(extra)} LEF shapes not in the DEF, first {layer} {format_rect(rect, dbu)}")
            if not detail:
                detail.append(f"{len(expected)} shapes in the DEF, {len(found)} in the LEF")
            faults.append(f"pin {name}: " + "; ".join(detail))
    report.append(f"pins {len(pins)}, shapes {shape_count}")

    # Blockages: every routed shape of the DEF lies under an obstruction or a pin
    for layer in sorted(counted):
        if uncovered[layer]:
            net, rect = uncovered[layer][0]
            faults.append(f"blockage {layer}: {len(uncovered[layer])} of {counted[layer]} shapes not covered, "
                          f"first of {net} at {format_rect(rect, dbu)}")
        report.append(f"layer {layer}: {counted[layer]} shapes, {len(covers[layer])} obstructions and pin shapes")
    return faults, report


def format_rect(rect, dbu):
    return "(" + " ".join(f"{value / dbu:.3f}" for value in rect) + ")"


# ============================================================================
# Liberty
# ============================================================================

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\[ \t]*\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names = kind, names
        self.attributes, self.children = {}, []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    """Groups and attributes; a simple attribute ends at ';' or the line's end."""
    with open_text(path) as handle:
        text = handle.read()
    tokens = [t for t in LIB_TOKEN.findall(text) if not t.startswith("/*") and not t.startswith("\\")]
    root = Group("root", [])
    stack, index = [root], 0

    def after(position):
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        return position

    while True:
        index = after(index)
        if index >= len(tokens):
            break
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced Liberty groups")
            stack.pop()
            index += 1
            continue
        following = after(index + 1)
        if following >= len(tokens):
            raise Unreadable(f"{path}: Liberty ends after '{token}'")
        if tokens[following] == ":":
            end = following + 1
            while end < len(tokens) and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[following + 1:end]).strip('"')
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif tokens[following] == "(":
            close = tokens.index(")", following)
            values = [t.strip('"') for t in tokens[following + 1:close] if t not in (",", "\n")]
            next_index = after(close + 1)
            if next_index < len(tokens) and tokens[next_index] == "{":
                group = Group(token, values)
                stack[-1].children.append(group)
                stack.append(group)
                index = next_index + 1
            else:
                stack[-1].attributes[token] = values
                index = next_index + 1 if next_index < len(tokens) and tokens[next_index] == ";" else next_index
        else:
            raise Unreadable(f"{path}: Liberty token '{token}' not understood")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced Liberty groups")
    return root


def numbers(value):
    return [float(v) for v in ",".join(value if isinstance(value, list) else [value]).replace(" ", "").split(",") if v]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0] if group.names else "scalar", {})
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = [numbers(group.attributes.get(f"index_{n}") or template.get(f"index_{n}") or [])
                        for n in (1, 2)]
        rows = group.attributes["values"]
        self.values = [numbers(row) for row in rows]
        if not self.indices[0]:
            self.variables = [None, None]

    def at(self, **given):
        """Value at the named variables, interpolated or extrapolated."""
        axes = [given.get(variable, 0.0) for variable in self.variables]
        if not self.indices[0]:
            return self.values[0][0]
        if len(self.values) == 1 and not self.indices[1]:
            return interpolate(self.indices[0], self.values[0], axes[0])
        if not self.indices[1]:
            return interpolate(self.indices[0], [row[0] for row in self.values], axes[0])
        column = [interpolate(self.indices[1], row, axes[1]) for row in self.values]
        return interpolate(self.indices[0], column, axes[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (x - x0) / (x1 - x0)


def liberty_cell(path, cell_name):
    root = read_liberty(path)
    library = root.children[0]
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.names[0]] = {key: template.attributes.get(key) for key in
                                        ("variable_1", "variable_2", "index_1", "index_2")}
    for cell in library.find("cell"):
        if cell.names[0] == cell_name:
            return library, cell, templates
    raise Unreadable(f"no cell {cell_name} in {path}")


def cell_pins(group):
    for child in group.children:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from cell_pins(child)


def driver_model(path, cell_name, pin_name):
    """Delay and slew that a driving cell adds at a port with this load.

    The SDC's port delay stands at the driver's output with no load, so only
    the delay that the load adds counts, as in the timer.
    """
    _, cell, templates = liberty_cell(path, cell_name)
    pin = next(p for p in cell_pins(cell) if p.names[0] == pin_name)
    arc = pin.find("timing")[0]
    tables = {child.kind: Table(child, templates) for child in arc.children}

    def drive(load):
        result = {}
        for edge in ("rise", "fall"):
            delay = tables[f"cell_{edge}"]
            slew = tables[f"{edge}_transition"]
            result[edge] = (delay.at(input_net_transition=0.0, total_output_net_capacitance=load)
                            - delay.at(input_net_transition=0.0, total_output_net_capacitance=0.0),
                            slew.at(input_net_transition=0.0, total_output_net_capacitance=load))
        return result
    return drive


# ============================================================================
# Sign-off facts
# ============================================================================

def read_facts(path):
    """Clocks, port constraints and per-port slacks, in ps, from a sign-off run."""
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off timing facts {path}")
    facts = {"period": {}, "clock_port": {}, "uncertainty": defaultdict(dict), "input": defaultdict(dict),
             "output": defaultdict(dict), "load": {}, "driver": {}, "bounded": set(),
             "slack": defaultdict(dict), "reference": {}, "sinks": defaultdict(list),
             "derate": {"early": 1.0, "late": 1.0}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sdc":
                command, words = fields[1], fields[2:]
                if command == "create_clock":
                    name = words[words.index("-name") + 1]
                    facts["period"][name] = 1000 * float(words[words.index("-period") + 1])
                    facts["clock_port"][name] = words[-1].split(":", 1)[1]
                elif command == "set_clock_uncertainty":
                    facts["uncertainty"][words[-1]][words[0].lstrip("-")] = 1000 * float(words[1])
                elif command in ("set_input_delay", "set_output_delay"):
                    side = "max" if "-max" in words else "min"
                    port = words[-1].split(":", 1)[1]
                    clock = words[words.index("-clock") + 1].split(":", 1)[1]
                    fall = "-clock_fall" in words
                    facts["input" if command == "set_input_delay" else "output"][port][side] = \
                        (clock, 1000 * float(words[0]), fall)
                elif command == "set_timing_derate" and len(words) == 2:
                    facts["derate"][words[0].lstrip("-")] = float(words[1])
                elif command == "set_load":
                    facts["load"][words[-1].split(":", 1)[1]] = float(words[-2])
                elif command == "set_driving_cell":
                    cell = words[words.index("-lib_cell") + 1].split(":", 1)[-1]
                    pin = words[words.index("-pin") + 1] if "-pin" in words else None
                    facts["driver"][words[-1].split(":", 1)[1]] = (cell, pin)
                elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
                    for flag in ("-from", "-to"):
                        if flag in words:
                            for word in words[words.index(flag) + 1].split():
                                if word.startswith("ports:"):
                                    facts["bounded"].add(word.split(":", 1)[1])
            elif kind == "slack":
                side, check, _, value, end, start = fields[1:7]
                value = 1000 * float(value)
                if check in ("output setup", "output hold"):
                    key, port = check.split()[1], end
                elif check in ("setup", "hold") and "/" not in start:
                    key, port = check, start
                else:
                    continue
                known = facts["slack"][port].get(key)
                facts["slack"][port][key] = value if known is None else min(known, value)
            elif kind == "reference":
                facts["reference"][fields[1]] = 1000 * float(fields[3])
            elif kind == "sink":
                facts["sinks"][fields[1]].append(1000 * float(fields[3]))
    if not facts["period"] or not facts["slack"]:
        raise Unreadable(f"no clocks or slacks in {path}")
    return facts


# ============================================================================
# Timing model against sign-off
# ============================================================================

def model_arcs(path, cell_name):
    """Each port's direction, capacitance and arcs by related clock pin."""
    _, cell, templates = liberty_cell(path, cell_name)
    ports = {}
    for pin in cell_pins(cell):
        arcs = []
        for timing in pin.find("timing"):
            tables = {child.kind: Table(child, templates) for child in timing.children}
            arcs.append({"clock": timing.attributes.get("related_pin"),
                         "type": timing.attributes.get("timing_type", "combinational"),
                         "early": "sdf_cond" in timing.attributes, "tables": tables})
        ports[pin.names[0]] = {"direction": pin.attributes.get("direction"),
                               "capacitance": float(pin.attributes.get("capacitance", 0)),
                               "arcs": arcs}
    return ports


def predict(name, port, model, facts, drivers):
    """Slack that sign-off should find, less the reference pin's clock arrival.

    Inputs count the reference arrival into the data (setup: minus, hold:
    plus); outputs into the required time (setup: plus, hold: minus). The
    model's checks carry the block's derates and its clock-to-output arcs do
    not, so those take the SDC's late or early derate here, as in the chip.
    """
    results = {}
    direction = port["direction"]
    table = facts["input" if direction == "input" else "output"].get(name, {})
    for side, check in (("max", "setup"), ("min", "hold")):
        if side not in table:
            continue
        clock, delay, fall = table[side]
        if fall:
            continue
        period = facts["period"][clock]
        clock_port = facts["clock_port"][clock]
        clock_drive = drivers(clock_port, model[clock_port]["capacitance"])
        uncertainty = facts["uncertainty"][clock].get(check, 0.0)
        if direction == "input":
            data_drive = drivers(name, port["capacitance"])
            kind = {"setup": "setup", "hold": "hold"}[check]
            worst = None
            for arc in port["arcs"]:
                if arc["clock"] != clock_port or not arc["type"].startswith(kind):
                    continue
                edge = "rising" if arc["type"].endswith("rising") else "falling"
                clock_edge = "rise" if edge == "rising" else "fall"
                clock_delay, clock_slew = clock_drive[clock_edge]
                if check == "setup":
                    capture = period if edge == "rising" else period / 2
                else:
                    capture = 0.0 if edge == "rising" else -period / 2
                for data_edge in ("rise", "fall"):
                    constraint = arc["tables"].get(f"{data_edge}_constraint")
                    if constraint is None:
                        continue
                    data_delay, data_slew = data_drive[data_edge]
                    value = constraint.at(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
                    if check == "setup":
                        slack = capture + clock_delay - uncertainty - value - delay - data_delay
                    else:
                        slack = delay + data_delay - capture - clock_delay - value - uncertainty
                    worst = slack if worst is None else min(worst, slack)
            if worst is not None:
                results[check] = (worst, -1 if check == "setup" else 1)
        else:
            load = facts["load"].get(name, 0.0)
            worst = None
            for arc in port["arcs"]:
                if arc["clock"] != clock_port or arc["type"] not in ("rising_edge", "falling_edge"):
                    continue
                if arc["early"] != (check == "hold"):
                    continue
                edge = "rise" if arc["type"] == "rising_edge" else "fall"
                launch = 0.0 if edge == "rise" else period / 2
                derate = facts["derate"]["late" if check == "setup" else "early"]
                clock_delay, clock_slew = clock_drive[edge]
                capture = period if check == "setup" else 0.0
                for data_edge in ("rise", "fall"):
                    cell = arc["tables"].get(f"cell_{data_edge}")
                    if cell is None:
                        continue
                    value = cell.at(input_net_transition=clock_slew, total_output_net_capacitance=load)
                    arrival = launch + clock_delay + value * derate
                    if check == "setup":
                        slack = capture - delay - uncertainty - arrival
                    else:
                        slack = arrival - capture + delay - uncertainty
                    worst = slack if worst is None else min(worst, slack)
            if worst is not None:
                results[check] = (worst, 1 if check == "setup" else -1)
    return results


def check_timing(args):
    faults, report = [], []
    facts = read_facts(args.facts)
    model = model_arcs(args.lib, args.cell)

    drive_cache, driver_models = {}, {}

    def drivers(port, load):
        cell, pin = facts["driver"].get(port, (None, None))
        if cell is None:
            return {"rise": (0.0, 0.0), "fall": (0.0, 0.0)}
        if cell not in driver_models:
            path = next((p for p in args.driver_lib if cell_in_file(p, cell)), None)
            if path is None:
                raise Unreadable(f"driving cell {cell} in none of the given Liberty files")
            driver_models[cell] = driver_model(path, cell, pin or "Y")
        key = (cell, round(load, 4))
        if key not in drive_cache:
            drive_cache[key] = driver_models[cell](load)
        return drive_cache[key]

    # Each compared port's own estimate of the reference register's clock arrival
    estimates = defaultdict(list)
    missing_model, bounded = [], []
    for name, slacks in sorted(facts["slack"].items()):
        if name in facts["clock_port"].values():
            continue
        if name in facts["bounded"]:
            bounded.append(name)
            continue
        if name not in model:
            missing_model.append(name)
            continue
        direction = model[name]["direction"]
        predicted = predict(name, model[name], model, facts, drivers)
        for check, measured in slacks.items():
            if check not in predicted:
                missing_model.append(f"{name} ({check})")
                continue
            value, sign = predicted[check]
            table = facts["input" if direction == "input" else "output"][name]
            clock = table["max" if check == "setup" else "min"][0]
            estimates[(clock, check, direction)].append((name, sign * (measured - value), measured))

    for name in missing_model:
        faults.append(f"sign-off times {name}, the model has no arc for it")
    if not estimates:
        faults.append("no port compared")

    # Every port of a clock gives the reference register's late arrival by
    # its setup slack and the early one by its hold slack. The ports may
    # differ from their median by the spread of the registers' clock
    # arrivals, and the mean of late and early must meet sign-off's own.
    lines = []
    for clock in sorted({key[0] for key in estimates}):
        stated, sinks = facts["reference"].get(clock), facts["sinks"].get(clock)
        if stated is None or not sinks:
            faults.append(f"{clock}: sign-off gives no reference register or clock sinks")
            continue
        tolerance = round(max(sinks) - min(sinks), 1)
        reference = {}
        for check in ("setup", "hold"):
            entries = estimates.get((clock, check, "input"), []) + estimates.get((clock, check, "output"), [])
            if not entries:
                continue
            reference[check] = statistics.median(entry[1] for entry in entries)
            medians = {direction: statistics.median(entry[1] for entry in estimates[(clock, check, direction)])
                       for direction in ("input", "output") if estimates.get((clock, check, direction))}
            if len(medians) == 2 and abs(medians["input"] - medians["output"]) > tolerance:
                faults.append(f"{clock} {check}: inputs and outputs disagree on the reference register by "
                              f"{medians['input'] - medians['output']:+.1f} ps (tolerance {tolerance} ps)")
            for direction in ("input", "output"):
                group = estimates.get((clock, check, direction), [])
                if not group:
                    continue
                differences = [(estimate - reference[check], name, measured) for name, estimate, measured in group]
                worst = max(differences, key=lambda entry: abs(entry[0]))
                over = [entry for entry in differences if abs(entry[0]) > tolerance]
                report.append(f"{clock} {check:5s} {direction}s: {len(group)} ports, median {medians[direction]:.1f} ps, "
                              f"from {min(differences)[0]:+.1f} to {max(differences)[0]:+.1f}, "
                              f"worst {worst[1]} {worst[0]:+.1f}, {len(over)} over {tolerance}")
                for difference, name, measured in sorted(over, key=lambda entry: -abs(entry[0])):
                    faults.append(f"{clock} {check} {direction} {name}: {difference:+.1f} ps from the others "
                                  f"(sign-off slack {measured:.1f} ps, tolerance {tolerance} ps)")
                lines.extend((abs(difference), clock, check, direction, name, measured, difference)
                             for difference, name, measured in differences)
        if len(reference) == 2:
            middle = (reference["setup"] + reference["hold"]) / 2
            report.append(f"{clock}: reference register {reference['setup']:.1f} ps late, {reference['hold']:.1f} "
                          f"early, mean {middle:.1f}; sign-off's {stated:.1f}; registers' spread {tolerance}")
            if abs(middle - stated) > tolerance:
                faults.append(f"{clock}: the ports put the reference register's mean arrival at {middle:.1f} ps, "
                              f"sign-off at {stated:.1f} ps (tolerance {tolerance} ps)")

    bounded = sorted(name for name in facts["bounded"] if name in model)
    unmatched = sorted(name for name, port in model.items() if port["arcs"] and name not in facts["slack"]
                       and name not in facts["clock_port"].values() and name not in bounded)
    report.append(f"ports compared {len({line[4] for line in lines})}; left out: bounded by set_max_delay "
                  f"{' '.join(bounded) or 'none'}, with no slack in sign-off's report {' '.join(unmatched) or 'none'}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("clock\tcheck\tdirection\tport\tsignoff_slack_ps\tdifference_ps\n")
            for _, clock, check, direction, name, measured, difference in sorted(lines, reverse=True):
                handle.write(f"{clock}\t{check}\t{direction}\t{name}\t{measured:.1f}\t{difference:+.1f}\n")
    return faults, report


def cell_in_file(path, cell):
    with open_text(path) as handle:
        return any(f"cell ({cell})" in line or f'cell ("{cell}")' in line for line in handle)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract", help="LEF pins and obstructions against the DEF")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--tech-lef", required=True)
    abstract.add_argument("--macro", required=True)

    timing = commands.add_parser("timing", help="Liberty port arcs against sign-off's port slacks")
    timing.add_argument("--lib", required=True)
    timing.add_argument("--cell", required=True)
    timing.add_argument("--facts", required=True, help="sign-off's timing facts of one mode and corner")
    timing.add_argument("--driver-lib", nargs="+", default=[], help="Liberty files with the SDC's driving cells")
    timing.add_argument("--table", help="file for every compared port's difference")
    timing.add_argument("--layout", help="layout that the sign-off run must be newer than")

    args = parser.parse_args()
    label = f"{args.command} {os.path.basename(args.lef if args.command == 'abstract' else args.lib)}"
    try:
        if args.command == "abstract":
            faults, report = check_abstract(args)
        else:
            if args.layout and os.path.getmtime(args.facts) < os.path.getmtime(args.layout):
                raise Unreadable(f"sign-off run {args.facts} is older than {args.layout}")
            faults, report = check_timing(args)
    except (Unreadable, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"check_views: FAIL {label}: cannot check: {type(error).__name__}: {error}")
        return 2

    for line in report:
        print(f"check_views: {label}: {line}")
    for fault in faults[:20]:
        print(f"check_views: {label}: {fault}")
    if len(faults) > 20:
        print(f"check_views: {label}: ... {len(faults) - 20} more")
    print(f"check_views: {'FAIL' if faults else 'PASS'} {label}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
