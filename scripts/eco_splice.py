#!/usr/bin/env python3
# Splices a metal-only ECO's routes into the start DEF and checks that the held layers,
# the cells and the special nets are exactly those of the start.
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument('--start', required=True, help='start DEF')
parser.add_argument('--routed', required=True, help='DEF of the scratch route')
parser.add_argument('--branches', required=True, help='net and tap pin, tab-separated')
parser.add_argument('--held', required=True, help='held routing and cut layers, comma-separated')
parser.add_argument('--out', required=True)
parser.add_argument('--report', required=True)
args = parser.parse_args()

HELD = set(args.held.split(','))
SECTIONS = ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS')


def fail(message):
    sys.exit(f'eco splice: {message}')


# READING
# A DEF as a list of text chunks: plain lines, and for each section its header count
# and its entries, each kept as written.
def read_def(path):
    chunks = []
    section = None
    entries = []
    entry = []
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ''
            if section is None and word in SECTIONS:
                section = word
                entries = []
                continue
            if section is not None:
                if line.strip() == f'END {section}':
                    if entry:
                        fail(f'{path}: {section} ends inside an entry')
                    chunks.append((section, entries))
                    section = None
                    continue
                entry.append(line)
                if line.rstrip().endswith(';'):
                    entries.append(''.join(entry))
                    entry = []
                continue
            chunks.append(('text', line))
    if section is not None:
        fail(f'{path}: {section} never ends')
    return chunks


def entry_name(entry):
    return entry.split()[1]


def section(chunks, name):
    for kind, body in chunks:
        if kind == name:
            return body
    fail(f'no {name} section')


# A net entry: its pins, its other attributes and its routing pieces.
PIN = re.compile(r'\(\s*(PIN\s+\S+|\S+\s+\S+)\s*\)')


def split_net(entry):
    text = entry.strip().rstrip(';').strip()
    routed = text.find('+ ROUTED')
    head = text if routed < 0 else text[:routed]
    routing = '' if routed < 0 else text[routed + len('+ ROUTED'):]
    attributes = head.find(' + ')
    pins_text = head if attributes < 0 else head[:attributes]
    rest = '' if attributes < 0 else head[attributes:].strip()
    pins = PIN.findall(pins_text)
    pieces = [' '.join(piece.split()) for piece in re.split(r'\bNEW\b', routing) if piece.strip()]
    return pins, rest, pieces


def piece_layer(piece):
    words = piece.split()
    via = [word for word in words if re.match(r'^(Via\d|TopVia\d)', word)]
    if via:
        return re.match(r'^(Via\d|TopVia\d)', via[0]).group(1)
    return words[0]


# A straight piece as (layer, axis, fixed coordinate, low, high), or None.
SEGMENT = re.compile(r'^(\S+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$')


def segment(piece):
    match = SEGMENT.match(piece)
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == '*' else int(x2)
    y2 = y1 if y2 == '*' else int(y2)
    if x1 == x2:
        return layer, 'x', x1, min(y1, y2), max(y1, y2)
    if y1 == y2:
        return layer, 'y', y1, min(x1, x2), max(x1, x2)
    return None


# A branch piece that runs inside an old piece on the same track adds no metal, and
# the router counts it as an overlap: it is left out.
def redundant(piece, old_pieces):
    new = segment(piece)
    if new is None:
        return False
    for old_piece in old_pieces:
        old = segment(old_piece)
        if old and old[:3] == new[:3] and old[3] <= new[3] and new[4] <= old[4]:
            return True
    return False


def write_net(name, pins, rest, pieces):
    text = f'    - {name} ' + ' '.join(f'( {pin} )' for pin in pins)
    if rest:
        text += f' {rest}'
    if pieces:
        text += '\n      + ROUTED ' + '\n      NEW '.join(pieces)
    return text + ' ;\n'


start = read_def(args.start)
routed = read_def(args.routed)
branches = {}
with open(args.branches) as handle:
    for line in handle:
        if line.strip():
            net, tap = line.rstrip('\n').split('\t')
            branches[net] = tap
taps = set(branches.values())

start_nets = {entry_name(entry): entry for entry in section(start, 'NETS')}

# SPLICING
# A branch net keeps its start routing and pins, and gains the routed branch and the
# new pins; the taps and the held copies of the old routing are dropped.
out = []
for kind, body in routed:
    if kind == 'text':
        out.append(body)
        continue
    entries = []
    for entry in body:
        name = entry_name(entry)
        if kind == 'PINS' and name in taps:
            continue
        if kind == 'SPECIALNETS' and name in branches:
            continue
        if kind == 'NETS' and name in branches:
            if name not in start_nets:
                fail(f'branch net {name} is not in the start DEF')
            old_pins, old_rest, old_pieces = split_net(start_nets[name])
            new_pins, new_rest, new_pieces = split_net(entry)
            tap_pin = f'PIN {branches[name]}'
            if tap_pin not in new_pins:
                fail(f'{name} is not routed to its tap {branches[name]}')
            pins = old_pins + [pin for pin in new_pins if pin != tap_pin and pin not in old_pins]
            kept = [piece for piece in new_pieces if not redundant(piece, old_pieces)]
            entry = write_net(name, pins, old_rest, old_pieces + kept)
        entries.append(entry)
    out.append(f'{kind} {len(entries)} ;\n')
    out.extend(entries)
    out.append(f'END {kind}\n')
with open(args.out, 'w') as handle:
    handle.writelines(out)

# CHECKS
final = read_def(args.out)
problems = []
if section(final, 'COMPONENTS') != section(start, 'COMPONENTS'):
    problems.append('the cells differ from the start')
if section(final, 'SPECIALNETS') != section(start, 'SPECIALNETS'):
    problems.append('the special nets differ from the start')
if section(final, 'PINS') != section(start, 'PINS'):
    problems.append('the pins differ from the start')

final_nets = {entry_name(entry): entry for entry in section(final, 'NETS')}
added = Counter()
removed = Counter()
rerouted = []
held_changes = []
for name in sorted(set(start_nets) | set(final_nets)):
    old = Counter(split_net(start_nets[name])[2]) if name in start_nets else Counter()
    new = Counter(split_net(final_nets[name])[2]) if name in final_nets else Counter()
    if old == new:
        continue
    rerouted.append(name)
    for piece in (new - old).elements():
        added[piece_layer(piece)] += 1
    for piece in (old - new).elements():
        removed[piece_layer(piece)] += 1
    for piece in (old - new) + (new - old):
        if piece_layer(piece) in HELD:
            held_changes.append(f'{name}: {piece}')
for name in branches:
    old_pieces = set(split_net(start_nets[name])[2])
    if not old_pieces <= set(split_net(final_nets[name])[2]):
        problems.append(f'branch net {name} lost start routing')
if held_changes:
    problems.append(f'{len(held_changes)} pieces on held layers changed, first {held_changes[0]}')

with open(args.report, 'w') as handle:
    handle.write(f'nets rerouted: {len(rerouted)}\n')
    for name in rerouted:
        handle.write(f'  {name}\n')
    handle.write('routing pieces by layer (added, removed):\n')
    for layer in sorted(set(added) | set(removed) | HELD):
        handle.write(f'  {layer:10s} {added[layer]:5d} {removed[layer]:5d}'
                     f'{"  held" if layer in HELD else ""}\n')
    handle.write(f'held layers: {", ".join(sorted(HELD))}: '
                 f'{"unchanged" if not held_changes else f"{len(held_changes)} pieces changed"}\n')
    for problem in problems:
        handle.write(f'FAIL {problem}\n')
print(open(args.report).read(), end='')
if problems:
    fail('; '.join(problems))
