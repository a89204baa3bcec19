#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# split_supply_pins.py    supply pin shapes of a block's abstract in pieces
# ----------------------------------------------------------------------------
# Sign-off's static drop analysis of a top takes the current of a hardened
# block's supply pin shape at the shape's centre. With one shape for each
# of the slice's M6 straps, each slice's current entered the top's grid at
# eleven points a net on the slice's centre line, where the slice draws it
# along the straps. This writes each horizontal supply shape as abutting
# pieces, the same metal, cut at x = phase + k * pitch in the block's
# coordinates, so that the current is taken where it is drawn.
#
# The cuts must stand clear of the top's straps that land on the pins, so
# that the vias between them stay whole: given the straps' x in the top
# (modulo the pitch) and the block's x origins there, the script refuses a
# cut within --clear um of any strap over any copy.

import argparse
import math
import re
import sys

RECT = re.compile(r'^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$')
PIN = re.compile(r'^\s*PIN\s+(\S+)\s*$')
END = re.compile(r'^\s*END\s+(\S+)\s*$')
USE = re.compile(r'^\s*USE\s+(POWER|GROUND)\s*;')


def cuts(x0, x1, pitch, phase):
    """Cut positions phase + k * pitch strictly inside (x0, x1)."""
    out = []
    x = phase + pitch * math.floor((x0 - phase) / pitch)
    while x < x1 - 1e-9:
        if x > x0 + 1e-9:
            out.append(x)
        x += pitch
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True, help='abstract to rewrite in place')
    parser.add_argument('--pitch', type=float, required=True)
    parser.add_argument('--phase', type=float, required=True)
    parser.add_argument('--straps', type=float, nargs='+', required=True,
                        help="x of the top's straps on the pins, modulo the pitch, in the top")
    parser.add_argument('--origins', type=float, nargs='+', required=True,
                        help="x origins of the block's copies in the top")
    parser.add_argument('--clear', type=float, default=0.5)
    args = parser.parse_args()

    for origin in args.origins:
        for strap in args.straps:
            local = (strap - origin) % args.pitch
            gap = abs((args.phase - local + args.pitch / 2) % args.pitch - args.pitch / 2)
            if gap < args.clear:
                sys.exit(f'split_supply_pins: a cut at {args.phase} mod {args.pitch} lies {gap:.3f} um '
                         f'from a strap at {strap} over the copy at x = {origin} (at least {args.clear})')

    lines = open(args.lef).read().split('\n')
    out = []
    pin = None
    supply = False
    shapes = 0
    pieces = 0
    for line in lines:
        start = PIN.match(line)
        end = END.match(line)
        if start:
            pin = start.group(1)
            supply = False
        elif pin and end and end.group(1) == pin:
            pin = None
            supply = False
        elif pin and USE.match(line):
            supply = True
        rect = RECT.match(line)
        if pin and supply and rect:
            indent = rect.group(1)
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            if x1 - x0 > y1 - y0:
                edges = [x0] + cuts(x0, x1, args.pitch, args.phase) + [x1]
                for left, right in zip(edges, edges[1:]):
                    out.append(f'{indent}RECT  {left:.3f} {y0:.3f} {right:.3f} {y1:.3f} ;')
                shapes += 1
                pieces += len(edges) - 1
                continue
        out.append(line)
    if not shapes:
        sys.exit(f'split_supply_pins: no horizontal supply shape in {args.lef}')
    with open(args.lef, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'split_supply_pins: {shapes} supply shapes written as {pieces} pieces in {args.lef}')


if __name__ == '__main__':
    main()
