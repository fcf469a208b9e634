#!/usr/bin/env python3
# Chooses the hold endpoints of an ECO and the delay cell for each, from the endpoint
# lists of one session per mode and corner (eco/eco1/timing.tcl).
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--hold', nargs='+', required=True, help='fast-corner hold lists')
parser.add_argument('--setup', nargs='+', required=True, help='slow-corner setup lists')
parser.add_argument('--margin', type=float, required=True, help='hold slack wanted, ns')
parser.add_argument('--setup-listed', type=float, required=True, help='setup threshold of the lists, ns')
parser.add_argument('--out', required=True)
args = parser.parse_args()

# DELAY CELLS
# Added delay at the fast corner and cost at the slow one, from the kit's tables at a
# light load, with room for the wire; the smallest cell that reaches the margin wins.
CELLS = [('sg13g2_dlygate4sd1_1', 0.10, 0.40), ('sg13g2_dlygate4sd3_1', 0.26, 0.80)]
SETUP_KEPT = 0.5


def read(paths, side):
    worst = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 5 or fields[2] != side:
                    sys.exit(f'eco endpoints: {path}:{number}: unparsed line')
                pin, slack = fields[3], float(fields[4])
                worst[pin] = min(slack, worst.get(pin, slack))
    return worst


hold = read(args.hold, 'min')
setup = read(args.setup, 'max')
rows = []
for pin in sorted(hold, key=hold.get):
    slack = hold[pin]
    setup_slack = setup.get(pin)
    room = setup_slack if setup_slack is not None else args.setup_listed
    chosen = 'none'
    for cell, gain, cost in CELLS:
        if slack + gain >= args.margin and room - cost >= SETUP_KEPT:
            chosen = cell
            break
    setup_text = f'{setup_slack:.4f}' if setup_slack is not None else f'>{args.setup_listed:.1f}'
    rows.append(f'{pin}\t{slack:.4f}\t{setup_text}\t{chosen}')
with open(args.out, 'w') as out:
    out.write(''.join(row + '\n' for row in rows))
print(f'eco endpoints: {len(rows)} under {args.margin} ns of hold, '
      f'{sum(not row.endswith("none") for row in rows)} take a delay cell')
