#!/usr/bin/env python3
# =============================================================================
# move_strap.py  Copy of a DEF with its first M5 supply strap moved
# =============================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(r'^(\s*NEW M5 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)( .*)$')
moved = False
with open(source) as reader, open(target, 'w') as writer:
    inside = False
    for line in reader:
        if line.startswith('SPECIALNETS'):
            inside = True
        match = pattern.match(line) if inside and not moved else None
        if match:
            step = 54
            line = f'{match.group(1)}{int(match.group(2)) + step}{match.group(3)}{int(match.group(4)) + step}{match.group(5)}\n'
            moved = True
        writer.write(line)
if not moved:
    sys.exit('no M5 strap found to move')
