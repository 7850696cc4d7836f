#!/usr/bin/env python3
# =============================================================================
# ir_map.py  Picture of the static IR drop of one supply net
# =============================================================================

import argparse
import os
import sys

import matplotlib

matplotlib.use("Agg")

import matplotlib.patches
import matplotlib.pyplot as pyplot
import numpy

from ir_tables import TableError, read_analysis, read_layout, read_macro_sizes, read_pins, read_supply

# Map width and margins in inches, at 100 dots an inch
DPI = 100
MAP_WIDTH = 8.0
LEFT, RIGHT, BOTTOM, TOP = 0.9, 1.5, 0.7, 1.0

# About this many bins across the die, each a whole number of row pairs
BINS_ACROSS = 100


def draw(args):
    analysis = read_analysis(args.report)
    config = args.config or args.level
    if analysis.level != args.level:
        raise TableError(f"{args.report} is the report of {analysis.level}, not of {args.level}")
    if analysis.name != config:
        raise TableError(f"{args.report} is the report of the configuration {analysis.name}, not of {config}")
    supply = read_supply(args.log)
    pins = read_pins(args.voltages)
    layout = read_layout(args.layout)
    sizes = read_macro_sizes(args.blocks) if args.blocks else {}

    # A ground net's supply is 0 V, and its rise is its drop
    ground = supply == 0.0
    xs = numpy.array([pin.x for pin in pins])
    ys = numpy.array([pin.y for pin in pins])
    volts = numpy.array([pin.volts for pin in pins])
    drops = 1000.0 * ((volts - supply) if ground else (supply - volts))
    worst = int(numpy.argmax(drops))
    worst_drop = float(drops[worst])

    # Blocks show as outlines, since the table holds one point for each
    blocks = {name: part for name, part in layout.components.items() if part.master in sizes}
    unplaced = sorted(name for name, part in blocks.items() if part.x is None)
    if unplaced:
        raise TableError(f"{args.layout} leaves blocks unplaced: {', '.join(unplaced)}")
    cells = numpy.array([pin.instance not in blocks for pin in pins])
    if not cells.any():
        raise TableError(f"{args.voltages} holds no cell outside the blocks")

    # Worst drop in each bin
    left, bottom, right, top = layout.die
    width, height = right - left, top - bottom
    pair = 2 * layout.row_height
    bin_size = pair * max(1, round(width / BINS_ACROSS / pair))
    columns = int(numpy.ceil(width / bin_size))
    rows = int(numpy.ceil(height / bin_size))
    column = numpy.clip(((xs[cells] - left) / bin_size).astype(int), 0, columns - 1)
    row = numpy.clip(((ys[cells] - bottom) / bin_size).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(grid, (row, column), drops[cells])
    grid = numpy.ma.masked_invalid(grid)

    # Figure with the map at MAP_WIDTH and the die's aspect
    map_height = MAP_WIDTH * height / width
    figure_width = LEFT + MAP_WIDTH + RIGHT
    figure_height = BOTTOM + map_height + TOP
    figure = pyplot.figure(figsize=(figure_width, figure_height), dpi=DPI)
    axes = figure.add_axes([LEFT / figure_width, BOTTOM / figure_height,
                            MAP_WIDTH / figure_width, map_height / figure_height])
    scale_axes = figure.add_axes([(LEFT + MAP_WIDTH + 0.25) / figure_width, BOTTOM / figure_height,
                                  0.22 / figure_width, map_height / figure_height])

    colours = matplotlib.colormaps["turbo"].copy()
    colours.set_bad("#d9d9d9")
    image = axes.imshow(grid, origin="lower", extent=(left, left + columns * bin_size, bottom, bottom + rows * bin_size),
                        cmap=colours, vmin=0.0, vmax=max(worst_drop, 1e-3), interpolation="nearest")
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, top)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")

    for name, part in sorted(blocks.items()):
        block_width, block_height = sizes[part.master]
        if part.orient in ("E", "W", "FE", "FW"):
            block_width, block_height = block_height, block_width
        axes.add_patch(matplotlib.patches.Rectangle((part.x, part.y), block_width, block_height,
                                                    fill=False, edgecolor="#505050", linewidth=1.0))
        axes.text(part.x + block_width / 2, part.y + block_height / 2, name,
                  ha="center", va="center", fontsize=10, color="#404040")

    axes.plot(xs[worst], ys[worst], marker="x", markersize=11, markeredgewidth=2.5, color="white")
    axes.plot(xs[worst], ys[worst], marker="x", markersize=9, markeredgewidth=1.2, color="black")

    kind = "rise above" if ground else "drop below"
    scale = figure.colorbar(image, cax=scale_axes)
    scale.set_label(f"{args.net} {kind} {supply:g} V (mV)")

    # Caption
    power = f"{analysis.power_mw:.3g} mW"
    title = f"{config} {args.net}, {analysis.corner}, {power}, worst drop {worst_drop:.2f} mV"
    figure.text(LEFT / figure_width, 1 - 0.35 / figure_height, title, fontsize=14, weight="bold", va="center")
    detail = (f"Static drop at the {len(pins):,} supply pins of the sign-off run's IR analysis, "
              f"worst (x) at ({pins[worst].x:.2f}, {pins[worst].y:.2f}) um")
    if blocks:
        detail += ". Outlined blocks have maps of their own"
    figure.text(LEFT / figure_width, 1 - 0.7 / figure_height, detail, fontsize=9.5, va="center", color="#303030")

    figure.savefig(args.out, dpi=DPI, metadata={"Software": None})
    pyplot.close(figure)

    print(f"ir map {args.out}: {title}, {len(pins)} pins, bins of {bin_size:.2f} um, "
          f"{int(figure_width * DPI)} x {int(figure_height * DPI)} pixels")


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one supply net.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", help="sign-off configuration of the run, if not named after the level")
    parser.add_argument("--net", required=True)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's IR check")
    parser.add_argument("--log", required=True, help="NET.log of the same analysis, for the supply voltage")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--layout", required=True, help="routed DEF of the level, for its outline")
    parser.add_argument("--blocks", help="LEF of the hard blocks inside, drawn as outlines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        draw(args)
    except TableError as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(f"ir map {args.level} {args.net}: {error}")


if __name__ == "__main__":
    main()
