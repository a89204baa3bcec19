#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    placed slice against its floorplan and scan targets
# ----------------------------------------------------------------------------
"""Check a slice DEF against the floorplan and scan settings of its flow.

Usage: check_floorplan.py --def LAYOUT.def --settings flow/wb_slice/setup.tcl
                          --lef CELLS.lef... [--stage global|placed]

Exit 0 when every check passes, 1 with one line for each fault. A DEF that
cannot be read, or a check that finds nothing to judge, is a fault too.

A DEF with one macro turned fails, for example:
  sed 's/\\(u_sram_d1.u_macro fakeregfile_64x64 + FIXED ( [0-9]* [0-9]* )\\) FS/\\1 N/' \\
      build/wb_slice/5_place.def > /tmp/turned.def
  check_floorplan.py --def /tmp/turned.def ...   -> "macros: ...u_sram_d1... is N, wants FS"
"""

import argparse
import os
import re
import sys

# DEF names of the orientations that the settings give in OpenROAD's terms
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}

NORTH_PORTS = ("alu_", "bank_")
SOUTH_PORTS = ("in_", "rel_", "hold_alu", "cfg_hwm", "mbist_", "rst_n", "scan_", "test_mode", "clk")
LANE_BUSES = {"alu_data": 32, "bank_data": 32, "in_data": 32, "alu_mask": 1, "bank_mask": 1,
              "in_mask": 1}
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    """The '- ... ;' statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if match is None:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]

        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = unescape(words[1]), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units,
                             words[index + 5], word)
            self.components[name] = (master, place)

        self.pins = {}
        for words in statements(text, "PINS"):
            name = unescape(words[1])
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
            self.pins[name] = (layer, place, "SPECIAL" in words)

        self.blockages = []
        for match in re.finditer(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            self.blockages.append([int(value) / self.units for value in match.groups()])

        self.special_layers = set()
        special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
        if special:
            self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(0)))

        self.rows = [tuple(int(value) / self.units for value in match.groups())
                     for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                              text, re.M)]

        # Connections: net -> [(instance or PIN, pin)]
        self.nets = {}
        for words in statements(text, "NETS"):
            name = unescape(words[1])
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
            self.nets[name] = [(unescape(inst), pin) for inst, pin in pins]
        self.pin_net = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checker:
    def __init__(self, layout, settings, sizes, stage):
        self.layout = layout
        self.settings = settings
        self.sizes = sizes
        self.stage = stage
        self.faults = []
        margin = settings["floorplan_core_margin"]
        x0, y0, x1, y1 = layout.die
        self.core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
        self.macros = {name: entry for name, entry in layout.components.items()
                       if entry[0] == settings["macro_master"]}

    def fault(self, check, text):
        self.faults.append("%s: %s" % (check, text))

    def area(self, master):
        if master not in self.sizes:
            self.fault("lef", "no size for %s" % master)
            return 0.0
        width, height = self.sizes[master]
        return width * height

    def utilization(self):
        x0, y0, x1, y1 = self.core
        core_area = (x1 - x0) * (y1 - y0)
        used = sum(self.area(master) for master, _ in self.layout.components.values())
        share = used / core_area
        width, height = x1 - x0, y1 - y0
        aspect = width / height
        print("utilization: core %.3f x %.3f um, %.1f%% (cells, taps and macros)"
              % (width, height, 100 * share))
        if abs(aspect - self.settings["floorplan_aspect"]) > 0.02:
            self.fault("outline", "core is %.3f:1, wants %.1f:1" % (aspect, self.settings["floorplan_aspect"]))
        if share < self.settings["floorplan_utilization"] - 0.01:
            self.fault("utilization", "%.1f%% is below the starting %.0f%%"
                       % (100 * share, 100 * self.settings["floorplan_utilization"]))
        if share > self.settings["check_utilization_max"]:
            self.fault("utilization", "%.1f%% is above %.0f%%"
                       % (100 * share, 100 * self.settings["check_utilization_max"]))

    def macro_orientations(self):
        data = re.compile(self.settings["macro_data_pattern"])
        tag = re.compile(self.settings["macro_tag_pattern"])
        x0, _, x1, _ = self.core
        lane_width = (x1 - x0) / self.settings["lane_count"]
        found = 0
        if len(self.macros) != 9:
            self.fault("macros", "%d macros of %s, wants 9" % (len(self.macros), self.settings["macro_master"]))
        for name, (master, place) in sorted(self.macros.items()):
            if place is None:
                self.fault("macros", "%s is not placed" % name)
                continue
            x, y, orient, status = place
            width = self.sizes.get(master, (0, 0))[0]
            match = data.fullmatch(name)
            if match:
                index = int(match.group(1))
                want = self.settings["macro_west_orient" if index % 2 == 0 else "macro_east_orient"]
                centre = x0 + (2 * index + 1) * lane_width
                if abs(x + width / 2 - centre) > lane_width:
                    self.fault("macros", "%s centre at %.2f um, more than a lane from lanes %d and %d (%.2f um)"
                               % (name, x + width / 2, 2 * index, 2 * index + 1, centre))
            elif tag.fullmatch(name):
                want = self.settings["macro_tag_orient"]
                if abs(x + width / 2 - (x0 + x1) / 2) > lane_width:
                    self.fault("macros", "tag macro %s is more than a lane from the centre" % name)
            else:
                self.fault("macros", "%s is neither a data nor the tag macro" % name)
                continue
            found += 1
            if orient != ORIENTATIONS[want]:
                self.fault("macros", "%s is %s, wants %s (%s)" % (name, orient, ORIENTATIONS[want], want))
            if status != "FIXED":
                self.fault("macros", "%s is %s, not FIXED" % (name, status))
        print("macros: %d checked" % found)

    def keepouts(self):
        """No cell in the macro row; every gap of the row blocked."""
        if not self.macros:
            return
        ys = [place[1] for _, place in self.macros.values() if place]
        height = self.sizes[self.settings["macro_master"]][1]
        row_bottom = min(ys) - self.settings["macro_row_halo"]
        row_top = max(ys) + height + self.settings["macro_row_halo"]
        inside = []
        for name, (master, place) in self.layout.components.items():
            if master == self.settings["macro_master"] or place is None:
                continue
            cell_height = self.sizes.get(master, (0, 0.27))[1]
            if place[1] < row_top - 1e-3 and place[1] + cell_height > row_bottom + 1e-3:
                inside.append(name)
        if inside:
            self.fault("keep-outs", "%d cells in the macro row, as %s" % (len(inside), ", ".join(inside[:5])))
        spans = sorted((place[0], place[0] + self.sizes[self.settings["macro_master"]][0])
                       for _, place in self.macros.values() if place)
        for (_, east), (west, _) in zip(spans, spans[1:]):
            if west - east > 0.01 and not any(b[0] <= east + 0.01 and b[2] >= west - 0.01
                                              and b[1] <= row_bottom + 0.01 and b[3] >= row_top - 0.01
                                              for b in self.layout.blockages):
                self.fault("keep-outs", "gap %.2f-%.2f um of the macro row has no blockage" % (east, west))
        print("keep-outs: macro row %.2f-%.2f um, %d blockages" % (row_bottom, row_top, len(self.layout.blockages)))

    def pin_sides(self):
        _, die_bottom, _, die_top = self.layout.die
        x0, _, x1, _ = self.core
        lane_width = (x1 - x0) / self.settings["lane_count"]
        signal = {name: entry for name, entry in self.layout.pins.items() if not entry[2]}
        if not signal:
            self.fault("pins", "no signal pins")
        for name, (layer, place, _) in sorted(signal.items()):
            if place is None:
                self.fault("pins", "%s is not placed" % name)
                continue
            x, y = place
            base = name.split("[")[0]
            if name.startswith(NORTH_PORTS):
                side, edge = "north", die_top
            elif name.startswith(SOUTH_PORTS):
                side, edge = "south", die_bottom
            else:
                self.fault("pins", "%s belongs to no edge" % name)
                continue
            if abs(y - edge) > 1.0:
                self.fault("pins", "%s at y %.2f um, not on the %s edge" % (name, y, side))
            if layer not in self.settings["pin_layers"].split():
                self.fault("pins", "%s on %s" % (name, layer))
            if base in LANE_BUSES:
                lane = int(re.search(r"\[(\d+)\]", name).group(1)) // int(LANE_BUSES[base])
                lo, hi = x0 + lane * lane_width, x0 + (lane + 1) * lane_width
                if not lo - 0.1 <= x <= hi + 0.1:
                    self.fault("pins", "%s at x %.2f um, outside lane %d (%.2f-%.2f um)" % (name, x, lane, lo, hi))
        print("pins: %d signal pins checked" % len(signal))

    def routing_layers(self):
        top = int(self.settings["route_top_layer"].lstrip("M"))
        high = sorted(layer for layer in self.layout.special_layers if layer.startswith("M") and int(layer[1:]) > top)
        if high:
            self.fault("layers", "supply wires on %s, above %s" % (", ".join(high), self.settings["route_top_layer"]))
        for name, (layer, _, special) in self.layout.pins.items():
            if layer and layer.startswith("M") and int(layer[1:]) > top:
                self.fault("layers", "pin %s on %s" % (name, layer))
        if not {"M1", "M2", "M5", "M6"} <= self.layout.special_layers:
            self.fault("layers", "supply wires only on %s, wants M1, M2, M5 and M6"
                       % ", ".join(sorted(self.layout.special_layers)))
        print("layers: supply wires on %s" % ", ".join(sorted(self.layout.special_layers)))

    def vt_share(self):
        cells = [master for master, _ in self.layout.components.values()
                 if master != self.settings["macro_master"] and not master.startswith("TAPCELL")]
        fast = sum(1 for master in cells if master.endswith("_SL"))
        share = fast / len(cells) if cells else 1.0
        print("vt: %d cells, %d SLVT (%.1f%%)" % (len(cells), fast, 100 * share))
        if share > self.settings["slvt_max_share"]:
            self.fault("vt", "SLVT %.1f%% above %.0f%%" % (100 * share, 100 * self.settings["slvt_max_share"]))

    def scan_chains(self):
        components = self.layout.components
        flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
        seen = set()
        lengths = []
        chains = int(self.settings["scan_chains"])
        for chain in range(chains):
            port_in = "%s[%d]" % (self.settings["scan_in_port"], chain)
            port_out = "%s[%d]" % (self.settings["scan_out_port"], chain)
            net = self.layout.pin_net.get(("PIN", port_in))
            length = 0
            ended = False
            while net is not None and length <= len(flops):
                targets = self.follow(net) + self.follow(net, inverted=True)
                if ("PIN", port_out) in targets:
                    ended = True
                    break
                scan_inputs = [inst for inst, pin in targets if pin == "SI"]
                if len(scan_inputs) != 1:
                    self.fault("scan", "chain %d: net %s reaches %d scan inputs" % (chain, net, len(scan_inputs)))
                    break
                flop = scan_inputs[0]
                if flop in seen:
                    self.fault("scan", "chain %d: %s is on two chains or a loop" % (chain, flop))
                    break
                seen.add(flop)
                length += 1
                net = self.layout.pin_net.get((flop, "QN"))
            if not ended:
                self.fault("scan", "chain %d does not reach %s" % (chain, port_out))
            lengths.append(length)
        missing = flops - seen
        if missing:
            self.fault("scan", "%d scan flops on no chain, as %s" % (len(missing), ", ".join(sorted(missing)[:3])))
        if lengths and max(lengths) > 1.02 * min(lengths):
            self.fault("scan", "chain lengths %d to %d differ by over 2%%" % (min(lengths), max(lengths)))
        print("scan: %d chains of %s flops" % (len(lengths), " ".join(str(length) for length in lengths)))

    def scan_enables(self):
        """Every scan flop's and clock gate's enable on the scan enable port."""
        port_net = self.layout.pin_net.get(("PIN", self.settings["scan_enable_port"]))
        reached = set(self.follow(port_net)) if port_net else set()
        wanted = {(name, "SE") for name, (master, _) in self.layout.components.items()
                  if master.startswith(("SDFH", "ICG"))}
        missing = sorted(inst for inst, _ in wanted - reached)
        if not wanted:
            self.fault("scan", "no scan flops or clock gates")
        if missing:
            self.fault("scan", "%d enables off %s, as %s" % (len(missing), self.settings["scan_enable_port"],
                                                           ", ".join(missing[:3])))
        gates = sum(1 for inst, _ in wanted if self.layout.components[inst][0].startswith("ICG"))
        print("scan: %d enables on %s, %d of them clock gates" % (len(wanted) - len(missing),
                                                               self.settings["scan_enable_port"], gates))

    def follow(self, net, inverted=False):
        """Pins that a net reaches through buffers and inverters; with
        inverted, those reached through an odd number of inverters."""
        reached = []
        stack = [(net, False)]
        visited = set()
        while stack:
            current, odd = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in self.layout.nets.get(current, []):
                master = self.layout.components.get(inst, ("", None))[0]
                if inst != "PIN" and master.startswith(PASS_THROUGH) and pin == "A":
                    output = self.layout.pin_net.get((inst, "Y"))
                    if output:
                        stack.append((output, odd != ("INV" in master)))
                elif odd == inverted:
                    reached.append((inst, pin))
        return reached


def main():
    parser = argparse.ArgumentParser(description="Check a slice DEF against its floorplan.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", default=os.environ.get("CHECK_LEFS", "").split())
    parser.add_argument("--stage", choices=("global", "placed"), default="placed")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        layout = Layout(args.layout)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print("check_floorplan: cannot read the inputs: %s" % error)
        return 1
    if not sizes or not layout.components:
        print("check_floorplan: no cells or no LEF sizes to judge")
        return 1

    checker = Checker(layout, settings, sizes, args.stage)
    checker.utilization()
    checker.macro_orientations()
    if args.stage == "placed":
        checker.keepouts()
    checker.pin_sides()
    checker.routing_layers()
    checker.vt_share()
    checker.scan_chains()
    checker.scan_enables()

    for fault in checker.faults:
        print("FAULT %s" % fault)
    print("check_floorplan: %s, %d faults" % ("FAIL" if checker.faults else "PASS", len(checker.faults)))
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
