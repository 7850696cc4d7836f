#!/usr/bin/env python3
# =============================================================================
# write_case.py  Stitched netlist with faulty scan chains
# =============================================================================
# Tile: the second flop of chain 0 is taken off the chain, which is then one
# flop short, and the first flop of chain 1 has its scan input left open.
# Block: scan inputs 7 and 8 of u_tile_0 are swapped.

import re
import sys
from pathlib import Path


def statement_at(text, position):
    start = text.rfind(";", 0, position) + 1
    end = text.find(";", position)
    return start, end


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^)\s]+)\s*\)", statement)
    if match is None:
        raise SystemExit(f"no {pin} pin in: {statement.strip()[:80]}")
    return match.group(1).strip()


def flop_reading(text, net):
    """The one statement whose SI pin reads net."""
    found = [match.start() for match in re.finditer(r"\.SI\(\s*" + re.escape(net) + r"\s*\)", text)]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} scan inputs read {net}, the case needs exactly one")
    return statement_at(text, found[0])


def replace_in(text, span, old, new):
    start, end = span
    statement = text[start:end]
    if statement.count(old) != 1:
        raise SystemExit(f"{old} is not found once in: {statement.strip()[:80]}")
    return text[:start] + statement.replace(old, new) + text[end:]


def tile_case(text):
    first = flop_reading(text, "scan_in[0]")
    first_out = pin_net(text[slice(*first)], "QN")
    second = flop_reading(text, first_out)
    third = flop_reading(text, pin_net(text[slice(*second)], "QN"))
    third_in = pin_net(text[slice(*third)], "SI")
    text = replace_in(text, third, f".SI({third_in})", f".SI({first_out})")
    text = replace_in(text, second, f".SI({first_out})", ".SI()")

    head = flop_reading(text, "scan_in[1]")
    return replace_in(text, head, ".SI(scan_in[1])", ".SI()")


def top_case(text):
    match = re.search(r"\bsched_tile\s+u_tile_0\s*\(", text)
    if match is None:
        raise SystemExit("no u_tile_0")
    span = statement_at(text, match.end())
    text = replace_in(text, span, "scan_in[8]", "scan_in[@]")
    text = replace_in(text, span, "scan_in[7]", "scan_in[8]")
    return replace_in(text, span, "scan_in[@]", "scan_in[7]")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("tile", "top"):
        raise SystemExit("usage: write_case.py tile|top NETLIST OUT")
    text = Path(sys.argv[2]).read_text()
    text = tile_case(text) if sys.argv[1] == "tile" else top_case(text)
    Path(sys.argv[3]).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
