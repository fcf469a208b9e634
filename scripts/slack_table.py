#!/usr/bin/env python3
# Prints an RST table of the worst setup and hold slack per mode and corner, with their
# endpoints, of one sign-off run against another, from each run's report.json.
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--before', required=True, help='report.json of the run compared against')
parser.add_argument('--after', required=True, help='report.json of the run reported')
parser.add_argument('--names', nargs=2, default=['before', 'after'])
args = parser.parse_args()


def slack_items(path):
    try:
        items = json.load(open(path))['checks']['slack']['items']
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f'slack table: {path}: {error}')
    table = {}
    for item in items:
        parts = item.get('name', '').split('/')
        if len(parts) != 3 or parts[0] not in ('setup', 'hold'):
            continue
        match = re.match(r'(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least [-0-9.]+\), (.*?)(;|$)', item.get('text', ''))
        if not match:
            sys.exit(f'slack table: {path}: item not understood: {item}')
        endpoint = match.group(2).split(' to ')[-1]
        table[tuple(parts)] = (float(match.group(1)), endpoint)
    return table


before = slack_items(args.before)
after = slack_items(args.after)
if set(before) != set(after) or not after:
    sys.exit('slack table: the runs have different or no setup and hold items')
print('.. list-table::\n   :header-rows: 1\n')
print(f'   * - check\n     - mode\n     - corner\n     - {args.names[0]}, ns\n     - {args.names[1]}, ns\n'
      f'     - endpoint, {args.names[1]}')
for check in ('setup', 'hold'):
    for mode in ('func', 'shift', 'mbist'):
        for corner in ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C'):
            key = (check, mode, corner)
            if key not in after:
                continue
            print(f'   * - {check}\n     - {mode}\n     - {corner}\n     - {before[key][0]:+.3f}\n'
                  f'     - {after[key][0]:+.3f}\n     - ``{after[key][1]}``')
