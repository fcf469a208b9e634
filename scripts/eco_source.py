#!/usr/bin/env python3
# Copies the RTL, model, bench and design.json into a folder, applies an ECO's
# patches there, and points the copy's design.json at the patched files.
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument('--out', required=True)
parser.add_argument('patches', nargs='+')
args = parser.parse_args()

out = Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ('rtl', 'model', 'tb'):
    shutil.copytree(folder, out / folder)
shutil.copy('design.json', out / 'design.json')

for patch in args.patches:
    with open(patch) as handle:
        result = subprocess.run(['patch', '-p1', '-s', '--no-backup-if-mismatch', '-d', str(out)],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'eco source: {patch} does not apply:\n{result.stdout}{result.stderr}')

# PATHS
# The copy's design.json names files from the project's root, as sign-off reads it.
design = json.loads((out / 'design.json').read_text())


def moved(path):
    copy = out / path
    if not copy.exists():
        sys.exit(f'eco source: {path} is not in the copy')
    return str(copy)


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['model'] = moved(design['model'])
(out / 'design.json').write_text(json.dumps(design, indent=2) + '\n')
print(f'eco source: {len(args.patches)} patches applied in {out}')
