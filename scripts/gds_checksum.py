#!/usr/bin/env python3
# SHA-256 of a GDS stream with the dates of its library and structure headers set to
# zero. The writer stamps the time of each run there, so two builds of the same layout
# differ in those bytes alone.
import hashlib
import struct
import sys

BGNLIB, BGNSTR = 0x0102, 0x0502

for path in sys.argv[1:]:
    digest = hashlib.sha256()
    stamped = 0
    with open(path, 'rb') as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f'gds checksum: {path}: stream ends inside a record header')
        length, kind = struct.unpack('>HH', data[position:position + 4])
        if length < 4 or position + length > len(data):
            if length == 0 and not any(data[position:]):
                digest.update(data[position:])
                break
            sys.exit(f'gds checksum: {path}: bad record at byte {position}')
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f'gds checksum: {path}: date record of {length} bytes at byte {position}')
            record = record[:4] + bytes(24)
            stamped += 1
        digest.update(record)
        position += length
    if stamped == 0:
        sys.exit(f'gds checksum: {path}: no library or structure header')
    print(f'{digest.hexdigest()}  {path}  ({stamped} dates zeroed)')
