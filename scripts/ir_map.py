#!/usr/bin/env python3
# =============================================================================
# ir_map.py  Picture of the static IR drop of one supply net
# =============================================================================

import argparse
import csv
import struct
import sys
import zlib

import numpy


# Blue for no drop through green and yellow to red for the largest
COLOURS = numpy.array([
    [0, 0, 160], [0, 96, 255], [0, 200, 200], [0, 200, 0],
    [255, 230, 0], [255, 128, 0], [210, 0, 0],
], dtype=float)


def colour_of(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    lower = numpy.floor(position).astype(int)
    upper = numpy.minimum(lower + 1, len(COLOURS) - 1)
    weight = (position - lower)[..., None]
    return (COLOURS[lower] * (1 - weight) + COLOURS[upper] * weight).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the IR drop of a supply net from its voltage table.")
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis, in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net, whose rise is the drop")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=1.0, help="pixel size in um")
    args = parser.parse_args()

    # Voltage at every cell pin
    xs, ys, drops = [], [], []
    with open(args.voltages, newline="") as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(voltage if args.ground else args.supply - voltage)
    if not drops:
        sys.exit(f"no pin voltages in {args.voltages}")
    xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops) * 1000.0

    # Worst drop in each pixel
    columns = int(numpy.ceil(xs.max() / args.pixel)) + 1
    rows = int(numpy.ceil(ys.max() / args.pixel)) + 1
    grid = numpy.full((rows, columns), numpy.nan)
    column = (xs / args.pixel).astype(int)
    row = (ys / args.pixel).astype(int)
    order = numpy.argsort(drops)
    grid[row[order], column[order]] = drops[order]

    # Map, north up, and a scale bar from 0 to the worst drop on the right
    worst = float(drops.max())
    scale = worst if worst > 0 else 1.0
    pixels = numpy.full((rows, columns + 12, 3), 255, dtype=numpy.uint8)
    filled = ~numpy.isnan(grid)
    pixels[:, :columns][filled] = colour_of(grid[filled] / scale)
    pixels[:, :columns][~filled] = 235
    bar = numpy.linspace(0.0, 1.0, rows)[:, None].repeat(8, axis=1)
    pixels[:, columns + 4:] = colour_of(bar)
    write_png(args.out, pixels[::-1].copy())

    percent = 100.0 * worst / 1000.0 / args.supply
    print(f"ir map {args.out}: {len(drops)} pins, worst drop {worst:.2f} mV ({percent:.3f}% of {args.supply} V), "
          f"mean {float(drops.mean()):.2f} mV, scale 0 (blue) to {worst:.2f} mV (red)")


if __name__ == "__main__":
    main()
