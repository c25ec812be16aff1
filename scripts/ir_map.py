#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_map.py : picture of a static IR drop analysis
# ------------------------------------------------------------------
#
# Left panel: the drop at every cell and block pin of the analysis's
# voltage file, the worst pin of each pixel. Right panel: the current
# carried by the grid's segments on the chosen layers, on a log scale,
# which shows the paths from the feed points to the loads. Block
# outlines and feed points are drawn in white on both.

import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib

import numpy


def read_outlines(def_path, lef_paths, masters):
    """Die size and the outlines of the named masters' instances, in um."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif words[:1] == ['SIZE'] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    die = None
    units = None
    boxes = []
    place = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    with open(def_path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                die = [int(value) for value in re.findall(r'-?\d+', line)]
            elif line.startswith('END COMPONENTS'):
                break
            else:
                match = place.match(line)
                if match and match.group(2) in masters:
                    if match.group(2) not in sizes:
                        sys.exit(f'ir_map: no LEF size of {match.group(2)}')
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    boxes.append((x, y, x + width, y + height))
    if die is None or units is None:
        sys.exit(f'ir_map: {def_path} has no units or die area')
    return (die[2] / units, die[3] / units), boxes


def read_drops(path, supply):
    """Pins as (x, y, drop in mV, instance)."""
    pins = []
    with open(path) as stream:
        rows = csv.reader(stream)
        heading = next(rows, None)
        if heading != ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']:
            sys.exit(f'ir_map: {path}: unparsed heading {heading}')
        for row in rows:
            if len(row) != 6:
                sys.exit(f'ir_map: {path}: unparsed line {row}')
            pins.append((float(row[3]), float(row[4]), abs(float(row[5]) - supply) * 1e3, row[0]))
    if not pins:
        sys.exit(f'ir_map: {path} holds no pin')
    return pins


def colour(values):
    """Black, blue, green, yellow, red for values from 0 to 1."""
    stops = numpy.array([[0, 0, 0], [40, 60, 200], [30, 180, 60], [240, 220, 30], [230, 30, 30]], float)
    values = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(values).astype(int).clip(0, len(stops) - 2)
    part = (values - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n')
        stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        stream.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description='Picture of a static IR drop analysis.')
    parser.add_argument('--voltage', required=True, help='NET.voltage.csv of the analysis')
    parser.add_argument('--current', help='NET.current.csv of the analysis')
    parser.add_argument('--supply', type=float, required=True, help='rail voltage, V (0 for ground)')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the level')
    parser.add_argument('--lef', action='append', default=[], help='LEF with the blocks\' sizes')
    parser.add_argument('--blocks', default='idm_slice fakeram7_256x256', help='masters to outline')
    parser.add_argument('--sources', help='TOML file with [power] sources')
    parser.add_argument('--net', default='VDD', help='net of the sources to mark')
    parser.add_argument('--layers', default='M6 M7 M8 M9', help='layers of the current panel')
    parser.add_argument('--max-mv', type=float, required=True, help='drop at the top of the scale, mV')
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    parser.add_argument('--out', required=True, help='PNG file to write')
    args = parser.parse_args()

    (width, height), boxes = read_outlines(args.def_path, args.lef, args.blocks.split())
    columns, rows = int(math.ceil(width * args.scale)), int(math.ceil(height * args.scale))

    def pixel(x, y):
        return (min(max(int(x * args.scale), 0), columns - 1),
                min(max(rows - 1 - int(y * args.scale), 0), rows - 1))

    # Drop panel
    pins = read_drops(args.voltage, args.supply)
    drop = numpy.full((rows, columns), -1.0)
    blocks = []
    for x, y, millivolts, name in pins:
        column, row = pixel(x, y)
        drop[row, column] = max(drop[row, column], millivolts)
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
            blocks.append((column, row, millivolts))
    left = colour(drop / args.max_mv)
    left[drop < 0] = (60, 60, 60)
    for column, row, millivolts in blocks:
        reach = int(2 * args.scale)
        left[max(row - reach, 0):row + reach + 1, max(column - reach, 0):column + reach + 1] = colour(
            numpy.array(millivolts / args.max_mv))
    worst = max(pins, key=lambda pin: pin[2])

    # Current panel
    right = numpy.zeros((rows, columns, 3), numpy.uint8)
    if args.current:
        layers = set(args.layers.split())
        amps = numpy.zeros((rows, columns))
        with open(args.current) as stream:
            lines = csv.reader(stream)
            heading = next(lines, None)
            if heading is None or heading[-1] != 'Current' or len(heading) != 7:
                sys.exit(f'ir_map: {args.current}: unparsed heading {heading}')
            for line in lines:
                if len(line) != 7:
                    sys.exit(f'ir_map: {args.current}: unparsed line {line}')
                if line[0] not in layers or line[3] not in layers:
                    continue
                x0, y0, x1, y1 = float(line[1]), float(line[2]), float(line[4]), float(line[5])
                current = abs(float(line[6]))
                steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) * args.scale))
                for step in range(steps + 1):
                    column, row = pixel(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps)
                    amps[row, column] = max(amps[row, column], current)
        shown = amps > 1e-6
        scaled = numpy.zeros_like(amps)
        scaled[shown] = (numpy.log10(amps[shown]) + 6) / 4
        right = colour(scaled)
        right[~shown] = (0, 0, 0)

    # Outlines and feed points
    for image in (left, right):
        for x0, y0, x1, y1 in boxes:
            c0, r1 = pixel(x0, y0)
            c1, r0 = pixel(x1, y1)
            image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = 255
            image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = 255
        if args.sources:
            with open(args.sources, 'rb') as stream:
                points = tomllib.load(stream).get('power', {}).get('sources', {}).get(args.net, [])
            for _, x, y in points:
                column, row = pixel(x, y)
                image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = 255

    # Scale bar beside the drop panel
    bar = numpy.zeros((rows, 24, 3), numpy.uint8)
    bar[:, 6:18] = colour(numpy.linspace(1, 0, rows))[:, None, :]
    gap = numpy.full((rows, 8, 3), 255, numpy.uint8)
    write_png(args.out, numpy.concatenate([left, bar, gap, right], axis=1))
    print(f'ir_map: {args.out}: worst {worst[2]:.2f} mV at {worst[3]} ({worst[0]:.3f}, {worst[1]:.3f}); '
          f'drop scale 0 to {args.max_mv:g} mV, current scale 1 uA to 10 mA')


if __name__ == '__main__':
    main()
