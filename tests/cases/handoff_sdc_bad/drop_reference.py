#!/usr/bin/env python3
# =============================================================================
# drop_reference.py  Hand-off SDC with its port delays on ideal clocks
# =============================================================================

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()

    # A hand-off that forgets the reference pin times every port from the
    # ideal clock edge, a whole clock insertion delay off.
    text, count = re.subn(r" -reference_pin \$\w+_reference", "", text)
    if count == 0:
        sys.exit(f"{source} has no port delay with a reference pin")

    with open(target, "w") as file:
        file.write(text)
    print(f"{target}: reference pin dropped from {count} port delays")


if __name__ == "__main__":
    main()
