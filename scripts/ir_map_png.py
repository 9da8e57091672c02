#!/usr/bin/env python3
"""Static IR map of one rail as a PNG, from sign-off's ir/RAIL.voltage.csv.

Each square bin of the die takes the largest drop of the cell pins in it,
|nominal - voltage|, coloured from dark blue (no drop) to red (the largest drop
on the rail); bins without a pin stay black. A colour bar runs along the top
edge, and the script prints the scale and the worst bin, since the picture
carries no text. North is up, the inner end at the bottom.

    python3 scripts/ir_map_png.py build/signoff/comoe_d2d/ir/VDD.voltage.csv \
        --nominal 0.7 --out runs/pictures/comoe_d2d_ir_VDD.png
"""

import argparse
import csv
import struct
import sys
import zlib

# blue, cyan, green, yellow, red
PALETTE = [(48, 18, 160), (30, 150, 230), (40, 200, 90), (240, 220, 40), (220, 30, 20)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(PALETTE) - 1)
    low = int(fraction)
    if low >= len(PALETTE) - 1:
        return PALETTE[-1]
    mix = fraction - low
    return tuple(round(a + (b - a) * mix) for a, b in zip(PALETTE[low], PALETTE[low + 1]))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltage_csv")
    parser.add_argument("--nominal", type=float, required=True, help="rail voltage in V (0 for a ground)")
    parser.add_argument("--supply", type=float, default=0.7, help="voltage that a ground's drop is a share of, in V")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=2, help="pixels per bin")
    args = parser.parse_args()

    points = []
    with open(args.voltage_csv, newline="") as stream:
        reader = csv.DictReader(stream)
        for line, row in enumerate(reader, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), abs(args.nominal - float(row["Voltage"]))))
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map_png: {args.voltage_csv}:{line}: unparsed row {row}")
    if not points:
        sys.exit(f"ir_map_png: {args.voltage_csv} holds no point")

    columns = int(max(x for x, _, _ in points) / args.bin) + 1
    lines = int(max(y for _, y, _ in points) / args.bin) + 1
    grid = {}
    for x, y, drop in points:
        key = (int(x / args.bin), int(y / args.bin))
        if drop > grid.get(key, -1.0):
            grid[key] = drop
    worst_key = max(grid, key=grid.get)
    worst = grid[worst_key]
    scale = worst if worst > 0 else 1.0

    width = columns * args.pixels
    bar = 3 * args.pixels
    rows = []
    for _ in range(bar):
        row = []
        for pixel in range(width):
            row.extend(colour(pixel / max(width - 1, 1)))
        rows.append(row)
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            value = grid.get((column, line))
            rgb = (0, 0, 0) if value is None else colour(value / scale)
            row.extend(rgb * args.pixels)
        for _ in range(args.pixels):
            rows.append(row)
    write_png(args.out, width, len(rows), rows)
    print(f"ir_map_png: {args.out}: {len(points)} pins in {len(grid)} bins of {args.bin:g} um, "
          f"scale 0 to {worst * 1000:.3f} mV, worst bin at x {worst_key[0] * args.bin:g} um, y {worst_key[1] * args.bin:g} um "
          f"({100 * worst / (args.nominal or args.supply):.2f}% of {args.nominal or args.supply:g} V)")


if __name__ == "__main__":
    main()
