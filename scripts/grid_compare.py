#!/usr/bin/env python3
# =============================================================================
# grid_compare.py  Grid, pins and outline of two layouts
# =============================================================================
import argparse
import collections
import fnmatch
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


def read_frame(path, instances):
    """Outline, pin shapes and the placement of the named instances."""
    outline = None
    pins = {}
    placed = {}
    section = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith('DIEAREA'):
                outline = text
            elif text.startswith('PINS '):
                section = 'pins'
            elif text.startswith('COMPONENTS '):
                section = 'components'
            elif text.startswith('END PINS') or text.startswith('END COMPONENTS'):
                section = None
                pin = None
            elif section == 'pins':
                if text.startswith('- '):
                    pin = text.split()[1]
                    pins[pin] = [text]
                elif pin is None:
                    raise ValueError(f'{path}, line {number}: unreadable line in PINS: {text[:60]}')
                else:
                    pins[pin].append(text)
            elif section == 'components' and instances and text.startswith('- '):
                name = text.split()[1]
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in instances):
                    placed[name] = text
    if outline is None:
        raise ValueError(f'{path}: no DIEAREA')
    if not pins:
        raise ValueError(f'{path}: no PINS section')
    return outline, pins, placed


def compare_frames(start, final, instances):
    """Differences in outline, pins, pin order and placed instances."""
    failures = []
    start_outline, start_pins, start_placed = start
    final_outline, final_pins, final_placed = final
    if start_outline != final_outline:
        failures.append(f'outline {start_outline} became {final_outline}')
    if list(start_pins) != list(final_pins):
        failures.append('pin order differs')
    moved = [name for name in start_pins if start_pins[name] != final_pins.get(name)]
    added = [name for name in final_pins if name not in start_pins]
    print(f'pins: {len(start_pins) - len(moved)} of {len(start_pins)} unchanged, '
          f'{len(moved)} moved or lost, {len(added)} added')
    if moved or added:
        failures.append(f'pins differ ({", ".join((moved + added)[:5])})')
    for pattern in instances:
        names = sorted(name for name in start_placed if fnmatch.fnmatchcase(name, pattern))
        if not names:
            failures.append(f'no instance {pattern} in the start layout')
        changed = [name for name in names if start_placed[name] != final_placed.get(name)]
        print(f'instances {pattern}: {len(names) - len(changed)} of {len(names)} placed as before')
        if changed:
            failures.append(f'{", ".join(changed)} moved')
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--instances', nargs='*', default=[],
                        help='instance name patterns whose placement must be kept')
    args = parser.parse_args()

    try:
        start = read_supply_wires(args.start)
        final = read_supply_wires(args.final)
        start_frame = read_frame(args.start, args.instances)
        final_frame = read_frame(args.final, args.instances)
    except (OSError, ValueError) as error:
        print(f'grid compare: FAIL {error}')
        return 1

    failures = compare_frames(start_frame, final_frame, args.instances)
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
    print('grid compare: PASS, every supply segment, pin and the outline unchanged')
    return 0


if __name__ == '__main__':
    sys.exit(main())
