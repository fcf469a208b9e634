#!/usr/bin/env python3
# Counts the markers of a KLayout report database by category and fails on any, or on a
# report that can't be read.
import sys
import xml.etree.ElementTree as tree
from collections import Counter

if len(sys.argv) != 2:
    sys.exit('usage: antenna_markers.py REPORT.lyrdb')
try:
    root = tree.parse(sys.argv[1]).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f'antenna markers: cannot read {sys.argv[1]}: {error}')
categories = root.find('categories')
items = root.find('items')
if categories is None or items is None:
    sys.exit(f'antenna markers: {sys.argv[1]} has no categories or items section')
names = [category.findtext('name') for category in categories.iter('category')]
count = Counter(item.findtext('category', '').strip("'") for item in items.iter('item'))
for name, number in sorted(count.items()):
    print(f'{name}: {number} markers')
total = sum(count.values())
print(f'antenna markers: {total} in {len(names)} rule categories')
sys.exit(1 if total else 0)
