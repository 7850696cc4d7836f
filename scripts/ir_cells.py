#!/usr/bin/env python3
# =============================================================================
# ir_cells.py  Static IR drop of every instance for the chip top
# =============================================================================

import argparse
import hashlib
import os
import sys

from ir_tables import TableError, read_analysis, read_layout, read_pins, read_supply

EXAMPLES = 5


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_off_layout(analysis, level, layout_path):
    # A changed level's report also lists the frozen start, release 1.1's DEF,
    # so the DEF given here is looked for first
    stems = [name for name in analysis.inputs if name.endswith(f"{level}/final.def")]
    given = [name for name in stems if os.path.normpath(name) == os.path.normpath(layout_path)]
    stems = given or stems
    if len(stems) != 1:
        raise TableError(f"the sign-off report lists {len(stems)} routed DEFs of {level} among its inputs, not one")
    digest = sha256_of(layout_path)
    if digest != analysis.inputs[stems[0]]:
        raise TableError(f"{layout_path} is not the layout that was signed off ({stems[0]})")
    return digest


def mismatch(names, table, label):
    lines = []
    for missing, side in ((names - table, f"missing from {label}"), (table - names, f"in {label} but not placed")):
        if missing:
            shown = ", ".join(sorted(missing)[:EXAMPLES])
            noun = "instance" if len(missing) == 1 else "instances"
            lines.append(f"{len(missing)} {noun} {side}: {shown}")
    return lines


def collect(args):
    analysis = read_analysis(args.report)
    config = args.config or args.level
    if analysis.level != args.level:
        raise TableError(f"{args.report} is the report of {analysis.level}, not of {args.level}")
    if analysis.name != config:
        raise TableError(f"{args.report} is the report of the configuration {analysis.name}, not of {config}")
    supply = read_supply(os.path.join(args.ir, "VDD.log"))
    ground = read_supply(os.path.join(args.ir, "VSS.log"))
    vdd_path = os.path.join(args.ir, "VDD.voltage.csv")
    vss_path = os.path.join(args.ir, "VSS.voltage.csv")
    vdd_pins = read_pins(vdd_path)
    vss_pins = read_pins(vss_path)
    layout = read_layout(args.layout)
    digest = signed_off_layout(analysis, args.level, args.layout)

    # Every placed instance, fill and taps included, must be in both tables
    names = set(layout.components)
    problems = mismatch(names, {pin.instance for pin in vdd_pins}, "VDD.voltage.csv")
    problems += mismatch(names, {pin.instance for pin in vss_pins}, "VSS.voltage.csv")
    if problems:
        raise TableError(f"the IR tables in {args.ir} do not match {args.layout}:\n  " + "\n  ".join(problems))

    # Worst over each instance's pins, placed at their centre
    sums = {name: [0.0, 0.0, 0] for name in layout.components}
    vdd_drop = dict.fromkeys(layout.components, float("-inf"))
    vss_rise = dict.fromkeys(layout.components, float("-inf"))
    for pin in vdd_pins:
        vdd_drop[pin.instance] = max(vdd_drop[pin.instance], 1000.0 * (supply - pin.volts))
    for pin in vss_pins:
        vss_rise[pin.instance] = max(vss_rise[pin.instance], 1000.0 * (pin.volts - ground))
    for pin in vdd_pins + vss_pins:
        total = sums[pin.instance]
        total[0] += pin.x
        total[1] += pin.y
        total[2] += 1

    header = [
        f"# {args.level} static IR drop of each instance at {analysis.corner}, {analysis.power_mw:.3f} mW, "
        f"VDD {supply:g} V",
        f"# source: sign-off run in {os.path.dirname(args.report) or '.'} (verdict {analysis.verdict}), "
        f"ir/VDD.voltage.csv and ir/VSS.voltage.csv",
        f"# layout: {args.layout}, sha256 {digest}, {len(names)} instances",
        "# x and y are the centre of the instance's supply pins, drops the worst over its pins",
        "instance,x_um,y_um,vdd_drop_mv,vss_rise_mv",
    ]
    rows = []
    for name in layout.components:
        x, y, count = sums[name]
        rows.append(f"{name},{x / count:.4f},{y / count:.4f},{vdd_drop[name]:.3f},{vss_rise[name]:.3f}")

    worst_vdd = max(vdd_drop, key=vdd_drop.get)
    worst_vss = max(vss_rise, key=vss_rise.get)
    summary = (f"{len(rows)} instances as in {os.path.basename(args.layout)}, "
               f"worst VDD drop {vdd_drop[worst_vdd]:.2f} mV, worst VSS rise {vss_rise[worst_vss]:.2f} mV")
    return header, rows, summary


def main():
    parser = argparse.ArgumentParser(description="Write the static IR drop of every instance of a level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", help="name of the sign-off configuration, the level's by default")
    parser.add_argument("--ir", required=True, help="ir folder of the level's sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--layout", required=True, help="routed DEF that is handed off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        header, rows, summary = collect(args)
    except TableError as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(f"ir cells {args.level}: FAIL {error}")

    partial = args.out + ".partial"
    with open(partial, "w") as file:
        file.write("\n".join(header + rows) + "\n")
    os.replace(partial, args.out)
    print(f"ir cells {args.level}: {args.out}, {summary}")


if __name__ == "__main__":
    main()
