#!/usr/bin/env python3
# =============================================================================
# drop_slack.py  Timing report with its first slack line removed
# =============================================================================

import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        lines = file.readlines()

    # Only the first path loses its slack, so every other path still reads
    for index, line in enumerate(lines):
        if line.split()[1:2] == ["slack"]:
            del lines[index]
            break
    else:
        sys.exit(f"{source} has no slack line")

    with open(target, "w") as file:
        file.writelines(lines)
    print(f"{target}: slack line {index + 1} removed")


if __name__ == "__main__":
    main()
