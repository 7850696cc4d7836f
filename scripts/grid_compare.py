#!/usr/bin/env python3
# =============================================================================
# grid_compare.py  Supply wires of two layouts of one level
# =============================================================================
import argparse
import collections
import re
import sys

SEGMENT = re.compile(r'^(\+ ROUTED|NEW) (\S+) (.*?)\s*;?$')
HEADER = re.compile(r'^- (\S+)\b')


def read_supply_wires(path):
    """Shapes of each special net, as a multiset of DEF segments."""
    wires = collections.defaultdict(collections.Counter)
    net = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith('SPECIALNETS'):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith('END SPECIALNETS'):
                return wires
            header = HEADER.match(text)
            if header:
                net = header.group(1)
                continue
            segment = SEGMENT.match(text)
            if segment and net is not None:
                wires[net][(segment.group(2), segment.group(3))] += 1
                continue
            if text.startswith('+ USE') or text == ';':
                continue
            raise ValueError(f'{path}, line {number}: unreadable line in SPECIALNETS: {text[:60]}')
    raise ValueError(f'{path}: no complete SPECIALNETS section')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    args = parser.parse_args()

    try:
        start = read_supply_wires(args.start)
        final = read_supply_wires(args.final)
    except (OSError, ValueError) as error:
        print(f'grid compare: FAIL {error}')
        return 1

    failures = []
    if not start:
        failures.append(f'{args.start} has no supply wires')
    for net in sorted(set(start) | set(final)):
        kept = sum((start[net] & final[net]).values())
        lost = sum((start[net] - final[net]).values())
        added = sum((final[net] - start[net]).values())
        print(f'{net}: {kept} segments kept, {lost} lost, {added} added')
        if lost or added:
            failures.append(f'{net} differs')

    if failures:
        print('grid compare: FAIL ' + ', '.join(failures))
        return 1
    print('grid compare: PASS, every supply segment unchanged')
    return 0


if __name__ == '__main__':
    sys.exit(main())
