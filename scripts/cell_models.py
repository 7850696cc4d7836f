#!/usr/bin/env python3
# =============================================================================
# cell_models.py  Kit cell models under the netlist's Vt suffixes
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

MODEL_SUFFIX = "_ASAP7_75t_R"
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b")

# The kit ships behavioural models of the RVT cells only. LVT and SLVT cells
# have the same function, so each is written as a wrapper around its RVT model.


def read_models(model_dir):
    """Pin directions of every kit model, by base name: {base: [(pin, dir)]}."""
    models = {}
    files = sorted(Path(model_dir).glob("*.v"))
    if not files:
        raise SystemExit(f"no cell models in {model_dir}")
    for path in files:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)" + MODEL_SUFFIX + r"\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule\b",
                                 text, re.S):
            base = match.group(1)
            if base in models:
                continue
            order = [pin.strip() for pin in (match.group(3) or "").split(",") if pin.strip()]
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(4)):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            missing = [pin for pin in order if pin not in directions]
            if missing:
                raise SystemExit(f"{path.name}: {base}: no direction for {', '.join(missing)}")
            models[base] = [(pin, directions[pin]) for pin in order]
    return models


def used_cells(paths):
    cells = set()
    for path in paths:
        text = Path(path).read_text()
        cells.update(match.group(0) for match in CELL.finditer(text))
    return cells


def wrapper(cell, base, pins):
    if not pins:
        return f"module {cell};\nendmodule\n"
    names = ", ".join(pin for pin, _ in pins)
    lines = [f"module {cell} ({names});"]
    for pin, direction in pins:
        lines.append(f"  {direction} {pin};")
    connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
    lines.append(f"  {base}{MODEL_SUFFIX} model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="netlists or sources whose cells are wanted")
    args = parser.parse_args()

    models = read_models(args.models)
    wanted = used_cells(args.sources)
    unknown = []
    text = ["`timescale 1ns/10ps", ""]
    for cell in sorted(wanted):
        base, suffix = CELL.fullmatch(cell).groups()
        if suffix == "R":
            continue
        if base not in models:
            unknown.append(cell)
            continue
        text.append(wrapper(cell, base, models[base]))
    if unknown:
        print(f"no kit model for {len(unknown)} cells: {' '.join(unknown[:8])}", file=sys.stderr)
        return 1

    Path(args.out).write_text("\n".join(text))
    print(f"cell models: {len(text) - 2} wrappers over {len(models)} kit models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
