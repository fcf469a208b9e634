#!/usr/bin/env python3
# Copies a SPEF without the nets between the I/O cells' pad pins and their bond pads.
# The extraction gives each of them about 1.6 pF on the pad pin's own shapes, which the
# pad's Liberty already holds, and the sign-off's extraction leaves them out. A third
# argument scales the capacitance unit, for a corner's copy of a nominal extraction.
import re
import sys

source, target = sys.argv[1:3]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else None
pad_pin = re.compile(r'^\*[IP] \S+:pad [IOB] \*D (sg13g2_IOPad\w+|bondpad_\w+)')
dropped = kept = 0
scaled = False
with open(source) as spef, open(target, 'w') as out:
    block = None
    for line in spef:
        if line.startswith('*D_NET'):
            block = [line]
            continue
        if block is None:
            if scale is not None and line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                line = f'*C_UNIT {float(value) * scale:g} {unit}\n'
                scaled = True
            out.write(line)
            continue
        block.append(line)
        if line.startswith('*END'):
            if any(pad_pin.match(entry) for entry in block):
                dropped += 1
            else:
                out.writelines(block)
                kept += 1
            block = None
    if block is not None:
        sys.exit(f'spef: {source} ends inside a net')
if scale is not None and not scaled:
    sys.exit(f'spef: no *C_UNIT line in {source} to scale')
if dropped == 0 or kept == 0:
    sys.exit(f'spef: {dropped} pad nets and {kept} other nets in {source}')
print(f'spef: {kept} nets kept, {dropped} pad nets left out')
