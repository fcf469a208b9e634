#!/usr/bin/env python3
# Writes a copy of a routed DEF in which the first Metal5 wire of the nets moves by
# one track, as a route that strayed onto a held layer would.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = None
in_nets = False
with open(source) as handle, open(target, 'w') as out:
    for line in handle:
        if line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            in_nets = False
        match = re.search(r'(Metal5 \( )(\d+)( \d+ \) \( )', line) if in_nets and moved is None else None
        if match:
            moved = line.strip()
            line = line[:match.start(2)] + str(int(match.group(2)) + 480) + line[match.end(2):]
        out.write(line)
if moved is None:
    sys.exit('move_metal5: no Metal5 wire found')
print(f'move_metal5: moved {moved}')
