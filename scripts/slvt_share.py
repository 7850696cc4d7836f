#!/usr/bin/env python3
# =============================================================================
# slvt_share.py  SLVT share of standard cells in a netlist or DEF
# =============================================================================

import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 28.0
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def is_logic(master):
    return CELL.match(master) is not None and not master.startswith(PHYSICAL)


def def_counts(text):
    counts = Counter()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        counts[match.group(1)] += 1
    return counts


def netlist_counts(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S):
        instances = Counter()
        body = re.sub(r"\(\s*\*.*?\*\s*\)", "", match.group(2), flags=re.S)
        for statement in body.split(";"):
            found = re.match(rf"\s*({NAME})\s*(#\s*\(.*\))?\s*({NAME})\s*(\[[^\]]*\])?\s*\(", statement, re.S)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                instances[found.group(1)] += 1
        modules[match.group(1)] = instances
    if not modules:
        raise ValueError("no module")

    used = {name for instances in modules.values() for name in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")

    flat = {}

    def expand(name):
        if name not in flat:
            counts = Counter()
            for master, number in modules[name].items():
                if master in modules:
                    for leaf, leaf_number in expand(master).items():
                        counts[leaf] += number * leaf_number
                else:
                    counts[master] += number
            flat[name] = counts
        return flat[name]

    return expand(tops[0])


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest share in percent")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            text = handle.read()
        is_def = arguments.design.endswith(".def") or re.search(r"^COMPONENTS\s", text, re.M)
        counts = def_counts(text) if is_def else netlist_counts(text)
    except (OSError, ValueError) as error:
        print(f"slvt_share: {arguments.design}: {error}", file=sys.stderr)
        return 2

    logic = {master: number for master, number in counts.items() if is_logic(master)}
    total = sum(logic.values())
    if total == 0:
        print(f"slvt_share: {arguments.design}: no standard cell found", file=sys.stderr)
        return 2
    slvt = sum(number for master, number in logic.items() if master.endswith("_SL"))
    share = 100.0 * slvt / total

    verdict = "pass" if share <= arguments.limit else "FAIL"
    print(f"{arguments.design}: {slvt} of {total} cells SLVT, {share:.2f}% (limit {arguments.limit:.0f}%) {verdict}")
    return 0 if share <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
