#!/usr/bin/env python3
# =============================================================================
# shift_arc.py  Copy of a Liberty view with one arc shifted
# =============================================================================

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("group is not closed")


def shift_values(text, shift):
    def shifted(match):
        return f"{float(match.group(0)) + shift:g}"

    def values(match):
        return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", shifted, match.group(0))

    return re.sub(r"values\s*\((?:[^()]|\\\n)*\)", values, text)


def main():
    parser = argparse.ArgumentParser(description="Shift every value of one timing arc of a pin.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--shift", type=float, default=20.0, help="ps added to every value")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as file:
        text = file.read()

    pin = re.search(r'pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{', text)
    if pin is None:
        sys.exit(f"no pin {arguments.pin} in {arguments.source}")
    pin_end = block_end(text, pin.start())

    shifted = 0
    position = pin.start()
    while True:
        timing = re.compile(r"timing\s*\(\s*\)\s*\{").search(text, position, pin_end)
        if timing is None:
            break
        timing_end = block_end(text, timing.start())
        group = text[timing.start():timing_end]
        if re.search(r"timing_type\s*:\s*" + re.escape(arguments.type) + r"\s*;", group):
            text = text[:timing.start()] + shift_values(group, arguments.shift) + text[timing_end:]
            shifted += 1
            timing_end = block_end(text, timing.start())
            pin_end = block_end(text, pin.start())
        position = timing_end
    if shifted != 1:
        sys.exit(f"pin {arguments.pin} has {shifted} arcs of type {arguments.type}, not one")

    with open(arguments.target, "w") as file:
        file.write(text)
    print(f"{arguments.target}: {arguments.type} of {arguments.pin} shifted by {arguments.shift:g} ps")


if __name__ == "__main__":
    main()
