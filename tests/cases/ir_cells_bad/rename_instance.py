#!/usr/bin/env python3
# =============================================================================
# rename_instance.py  Voltage table with one instance under another name
# =============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True)
    parser.add_argument("--to", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # A table from a layout whose ECO renamed one cell
    count = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            name, _, rest = line.partition(",")
            if name == args.instance:
                line = f"{args.to},{rest}"
                count += 1
            target.write(line)
    if count == 0:
        sys.exit(f"{args.source} has no row of {args.instance}")
    print(f"{args.target}: {args.instance} renamed to {args.to} in {count} of its rows")


if __name__ == "__main__":
    main()
