#!/usr/bin/env python3
# =============================================================================
# move_pin.py  Copy of a DEF with its first signal pin moved
# =============================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
place = re.compile(r'^(\s*\+ (?:FIXED|PLACED) \( )(\d+)( \d+ \) \S+ ;.*)$')
moved = None
with open(source) as reader, open(target, 'w') as writer:
    inside = False
    signal = False
    for line in reader:
        if line.startswith('PINS '):
            inside = True
        elif line.startswith('END PINS'):
            inside = False
        if inside and line.strip().startswith('- '):
            signal = '+ USE SIGNAL' in line
            name = line.split()[1]
        match = place.match(line) if inside and signal and moved is None else None
        if match:
            step = 144
            line = f'{match.group(1)}{int(match.group(2)) + step}{match.group(3)}\n'
            moved = name
        writer.write(line)
if moved is None:
    sys.exit('no signal pin found to move')
print(f'moved pin {moved}')
