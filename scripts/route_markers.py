#!/usr/bin/env python3
"""Places the markers of a detailed-route report on the floorplan.

Usage: route_markers.py REPORT [--image PNG] [--origin X,Y]

REPORT is a marker report of the detailed router (detailed_route -output_drc, or one of the
reports that -drc_report_iter_step writes). The script counts the markers by region of the
floorplan and by layer, lists the densest 50 um tiles and can draw the markers on a 10 um grid
into a PNG image, with the macro rows in grey. A line that it cannot read stops it with an error.
"""
import argparse
import collections
import pathlib
import re
import struct
import sys
import zlib

# REGIONS
# Core coordinates of the specification's floorplan (section Rows and channels), shifted by the
# core origin in the die. Reports of the floorplan with an east column give the odd bank's west
# edge (1459.20) with --odd-bank.
BANK_WIDTH = 784.48
COLUMNS = []
ROWS = [(235.78, "south band"), (354.56, "row 6"), (464.56, "channel B"), (583.34, "row 5"),
        (712.12, "rows 4"), (822.12, "channel T"), (940.90, "row 3"), (1069.68, "rows 2"),
        (1179.68, "channel A"), (1298.46, "row 1"), (float("inf"), "north band")]
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TILE = 50.0
PIXEL = 10.0


def first_above(table, value):
    return next(name for limit, name in table if value < limit)


def region(x, y):
    column, row = first_above(COLUMNS, x), first_above(ROWS, y)
    if row in ("south band", "north band"):
        return row
    if column in ("west column", "east column"):
        return column
    if row.startswith("row"):
        return f"{column}, beside the macro rows" if column == "spine" else f"{column}, over the macro rows"
    return f"{column}, {row}"


def read_markers(path):
    markers = []
    kind = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("violation type:"):
            if kind is not None:
                raise ValueError(f"{path}:{number}: a marker without a bbox line before it")
            kind = line.split(":", 1)[1].strip()
            continue
        match = re.match(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\s*$", line)
        if match:
            if kind is None:
                raise ValueError(f"{path}:{number}: a bbox line without a violation type")
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            markers.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, match.group(5)))
            kind = None
            continue
        if re.match(r"^\s*srcs:", line) or not line.strip():
            continue
        raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    if kind is not None:
        raise ValueError(f"{path}: the last marker has no bbox line")
    return markers


def write_image(path, markers, width, height, origin_x, origin_y):
    columns, rows = int(width / PIXEL) + 1, int(height / PIXEL) + 1
    counts = [[0] * rows for _ in range(columns)]
    for _, x, y, _ in markers:
        counts[min(columns - 1, max(0, int(x / PIXEL)))][min(rows - 1, max(0, int(y / PIXEL)))] += 1
    peak = max(max(column) for column in counts) or 1
    scale = 3
    lines = []
    for row in range(rows - 1, -1, -1):
        pixels = bytearray([0])
        for column in range(columns):
            shade = min(1.0, (counts[column][row] / peak) ** 0.5)
            if shade > 0:
                colour = (255, int(255 * (1 - shade)), int(255 * (1 - shade)))
            elif "over the macro rows" in region((column + 0.5) * PIXEL - origin_x, (row + 0.5) * PIXEL - origin_y):
                colour = (200, 200, 200)
            else:
                colour = (255, 255, 255)
            pixels += bytes(colour) * scale
        lines.extend([bytes(pixels)] * scale)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(b"".join(lines), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--image", type=pathlib.Path)
    parser.add_argument("--origin", default="10.08,11.34", help="core origin in the die (um)")
    parser.add_argument("--odd-bank", type=float, default=1519.20, help="core x of the odd bank's west edge (um)")
    args = parser.parse_args()
    COLUMNS.extend([(120.00, "west column"), (904.48, "even bank"), (args.odd_bank, "spine"),
                    (args.odd_bank + BANK_WIDTH, "odd bank"), (float("inf"), "east column")])
    origin_x, origin_y = (float(value) for value in args.origin.split(","))
    try:
        markers = read_markers(args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"route_markers: {error}")

    by_region = collections.Counter()
    by_layer = collections.Counter()
    by_tile = collections.Counter()
    for _, x, y, layer in markers:
        place = region(x - origin_x, y - origin_y)
        by_region[place] += 1
        by_layer[place, layer] += 1
        by_tile[int(x // TILE) * TILE, int(y // TILE) * TILE] += 1

    print(f"{len(markers)} markers in {args.report}")
    print(f"{'region':36s} {'markers':>8s}  " + " ".join(f"{layer:>7s}" for layer in LAYERS))
    for place, count in by_region.most_common():
        print(f"{place:36s} {count:8d}  " + " ".join(f"{by_layer[place, layer]:7d}" for layer in LAYERS))
    print(f"densest {TILE:.0f} um tiles (die coordinates of the south-west corner)")
    for (x, y), count in by_tile.most_common(10):
        print(f"  x {x:7.1f}  y {y:7.1f}  {count:6d}  {region(x + TILE / 2 - origin_x, y + TILE / 2 - origin_y)}")
    if args.image:
        write_image(args.image, markers, 2324.16, 1561.14, origin_x, origin_y)


if __name__ == "__main__":
    main()
