#!/usr/bin/env python3
# =============================================================================
# write_case.py  Stitched netlist with faulty scan chains
# =============================================================================
# Tile: the second flop of chain 0 is taken off the chain, which is then one
# flop short, and the first flop of chain 1 has its scan input left open. A
# chain starts at its port or behind the buffers that repair put there.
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


def chain_head(text, port):
    """The net that the first flop of a chain reads on SI: the port itself,
    or the output of the buffers that repair put behind it."""
    net = port
    for _ in range(8):
        if re.search(r"\.SI\(\s*" + re.escape(net) + r"\s*\)", text):
            return net
        buffers = [match for match in re.finditer(r"\b(?:BUF|HB)\w*\s+\S+\s*\(\s*\.A\(\s*" + re.escape(net) + r"\s*\)",
                                                  text)]
        if len(buffers) != 1:
            raise SystemExit(f"{len(buffers)} buffers and no scan input read {net}, the case needs one of either")
        start, end = statement_at(text, buffers[0].end())
        net = pin_net(text[start:end], "Y")
    raise SystemExit(f"more than eight buffers behind {port}")


def replace_in(text, span, old, new):
    start, end = span
    statement = text[start:end]
    if statement.count(old) != 1:
        raise SystemExit(f"{old} is not found once in: {statement.strip()[:80]}")
    return text[:start] + statement.replace(old, new) + text[end:]


def tile_case(text):
    first = flop_reading(text, chain_head(text, "scan_in[0]"))
    first_out = pin_net(text[slice(*first)], "QN")
    second = flop_reading(text, first_out)
    third = flop_reading(text, pin_net(text[slice(*second)], "QN"))
    third_in = pin_net(text[slice(*third)], "SI")
    text = replace_in(text, third, f".SI({third_in})", f".SI({first_out})")
    text = replace_in(text, second, f".SI({first_out})", ".SI()")

    head_net = chain_head(text, "scan_in[1]")
    head = flop_reading(text, head_net)
    return replace_in(text, head, f".SI({head_net})", ".SI()")


def top_case(text):
    match = re.search(r"\bsched_tile\s+u_tile_0\s*\(", text)
    if match is None:
        raise SystemExit("no u_tile_0")
    start, end = statement_at(text, match.end())
    statement = text[start:end]
    # The tile's scan_in bus is a list from bit 8 down to bit 0, of ports or
    # of the nets of the buffers behind them: its first two entries swap.
    bus = re.search(r"\.scan_in\(\s*\{([^}]*)\}\s*\)", statement)
    if bus is None:
        raise SystemExit("no scan_in list at u_tile_0")
    nets = [net.strip() for net in bus.group(1).split(",")]
    if len(nets) != 9:
        raise SystemExit(f"u_tile_0's scan_in list has {len(nets)} entries, the case needs 9")
    nets[0], nets[1] = nets[1], nets[0]
    swapped = statement[:bus.start(1)] + ", ".join(nets) + statement[bus.end(1):]
    return text[:start] + swapped + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("tile", "top"):
        raise SystemExit("usage: write_case.py tile|top NETLIST OUT")
    text = Path(sys.argv[2]).read_text()
    text = tile_case(text) if sys.argv[1] == "tile" else top_case(text)
    Path(sys.argv[3]).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
