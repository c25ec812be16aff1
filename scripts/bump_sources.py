#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py : supply feed points of a bump pattern on the top's
#                   M9 straps, as [power] sources entries for sign-off
# ------------------------------------------------------------------
#
# Each rail has one bump every PITCH um in both directions, VDD at
# (PITCH/2 + i PITCH, PITCH/2 + j PITCH) and VSS offset from it by
# PITCH/2 in x and y, so the two rails interleave diagonally. A bump
# lands on the M9 strap of its rail nearest to it, and feeds that strap
# at points STEP um apart over the PAD um that its pad covers.
#
# The output is two TOML lines, sources.VDD and sources.VSS, to be put
# under [power] of a copy of the top's sign-off configuration, as run
# record R12 describes. The committed configuration keeps the M9 pins
# as supplies.

import argparse
import re
import sys


def read_straps(def_path):
    """M9 straps of each supply net in the DEF, and the die size, in um."""
    stripe = re.compile(r'(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)')
    straps = {}
    die = None
    units = None
    net = None
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = numbers
            elif line.startswith('SPECIALNETS'):
                inside = True
            elif line.startswith('END SPECIALNETS'):
                break
            elif inside:
                name = re.match(r'\s*-\s+(\S+)', line)
                if name:
                    net = name.group(1)
                match = stripe.search(line)
                if match and net:
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == '*' else int(match.group(4))
                    y1 = y0 if match.group(5) == '*' else int(match.group(5))
                    if x0 != x1:
                        sys.exit(f'bump_sources: an M9 strap of {net} is not vertical: {line.strip()}')
                    straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    if units is None or die is None:
        sys.exit(f'bump_sources: {def_path} has no units or die area')
    scaled = {net: [(x / units, lo / units, hi / units) for x, lo, hi in shapes] for net, shapes in straps.items()}
    return scaled, (die[2] / units, die[3] / units)


def main():
    parser = argparse.ArgumentParser(description='Feed points of a bump pattern on the M9 straps.')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of the top')
    parser.add_argument('--pitch', type=float, required=True, help='bump pitch of each rail, um')
    parser.add_argument('--pad', type=float, default=16.0, help='pad size, um')
    parser.add_argument('--step', type=float, default=4.0, help='distance between feed points, um')
    args = parser.parse_args()

    straps, (width, height) = read_straps(args.def_path)
    half_strap = 0.8
    for name, (x0, y0) in (('VDD', (args.pitch / 2, args.pitch / 2)), ('VSS', (args.pitch, args.pitch))):
        if not straps.get(name):
            sys.exit(f'bump_sources: no M9 strap of {name}')
        points = set()
        x = x0
        while x < width:
            y = y0
            while y < height:
                strap_x, low, high = min(straps[name], key=lambda strap: abs(strap[0] - x))
                offset = -args.pad / 2
                while offset <= args.pad / 2 + 1e-9:
                    point_y = min(max(y + offset, low + half_strap), high - half_strap)
                    points.add((round(strap_x, 3), round(point_y, 3)))
                    offset += args.step
                y += args.pitch
            x += args.pitch
        entries = ', '.join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in sorted(points))
        print(f'sources.{name} = [{entries}]')
        print(f'bump_sources: {name}: {len(points)} points', file=sys.stderr)


if __name__ == '__main__':
    main()
