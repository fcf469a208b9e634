#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

CLOCK_MASTERS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_\d+$")


def fail(message):
    print(f"ir_report: FAIL {message}")
    sys.exit(1)


# CLOCK CELLS
# A clock cell is a buffer, inverter or clock gate on a net that the layout marks as a
# clock net.
def clock_cells(def_path):
    masters = {}
    clock_members = set()
    section = None
    statement = []
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                section = "components"
                continue
            if text.startswith("NETS") or text.startswith("SPECIALNETS"):
                section = "nets" if text.startswith("NETS") else "special"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section not in ("components", "nets"):
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)", whole)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif "+ USE CLOCK" in whole:
                for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", whole):
                    if instance != "PIN":
                        clock_members.add(instance.replace("\\", ""))
    cells = {name for name in clock_members if CLOCK_MASTERS.match(masters.get(name, ""))}
    if not masters:
        fail(f"no components read from {def_path}")
    return cells, masters


# VOLTAGES
def read_rail(path, supply):
    drops = {}
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        fields = reader.fieldnames or []
        x_field = next((f for f in fields if f.strip().lower().startswith("x")), None)
        y_field = next((f for f in fields if f.strip().lower().startswith("y")), None)
        if "Instance" not in fields or "Voltage" not in fields or not x_field or not y_field:
            fail(f"{path}: columns {fields} lack Instance, Voltage or a location")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row[x_field])
                y = float(row[y_field])
            except ValueError:
                fail(f"{path}: unreadable row {row}")
            drop = abs(volts - supply)
            points.append((x, y, drop))
            name = row["Instance"].replace("\\", "")
            if name:
                drops[name] = max(drop, drops.get(name, 0.0))
    if not points:
        fail(f"{path}: no voltages")
    return drops, points


# PICTURE
def write_png(path, points, limit_volts, size=256):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    grid = [[None] * size for _ in range(size)]
    for x, y, drop in points:
        column = min(size - 1, int((x - x0) / max(x1 - x0, 1e-9) * size))
        row = min(size - 1, int((y1 - y) / max(y1 - y0, 1e-9) * size))
        grid[row][column] = max(grid[row][column] or 0.0, drop)
    raw = bytearray()
    for row in grid:
        raw.append(0)
        for drop in row:
            if drop is None:
                raw += bytes((0, 0, 0))
                continue
            level = min(1.0, drop / limit_volts)
            raw += bytes((int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level))))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", size, size, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv files")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="target load over measured load")
    parser.add_argument("--rail-limit", type=float, default=2.0, help="percent at the target load")
    parser.add_argument("--clock-limit", type=float, default=1.5, help="percent at the target load")
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", type=int, default=20)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells, _masters = clock_cells(arguments.def_path)
    if not cells:
        fail("no clock buffer, inverter or gate found on a clock net")

    rails = {"VDD": arguments.supply, "VSS": 0.0}
    verdict = True
    lines = []
    for net, nominal in rails.items():
        path = Path(arguments.ir) / f"{net}.voltage.csv"
        if not path.exists():
            fail(f"{path} is missing")
        drops, points = read_rail(path, nominal)
        worst_rail = max(p[2] for p in points) * arguments.scale
        worst_rail_pct = 100 * worst_rail / arguments.supply
        clock = sorted(((drops[name] * arguments.scale, name) for name in cells if name in drops), reverse=True)
        missing = [name for name in cells if name not in drops]
        if missing:
            fail(f"{net}: {len(missing)} clock cells have no voltage, such as {missing[0]}")
        worst_clock_pct = 100 * clock[0][0] / arguments.supply
        rail_ok = worst_rail_pct <= arguments.rail_limit
        clock_ok = worst_clock_pct <= arguments.clock_limit
        verdict = verdict and rail_ok and clock_ok
        # Colours run from blue at no drop to red at the rail's own worst drop.
        write_png(out / f"ir_{net}.png", points, max(max(p[2] for p in points), 1e-6))
        lines.append(f"{'PASS' if rail_ok else 'FAIL'} {net} worst drop at {arguments.scale} x load: "
                     f"{worst_rail_pct:.3f}% ({1000 * worst_rail:.2f} mV), limit {arguments.rail_limit}%")
        lines.append(f"{'PASS' if clock_ok else 'FAIL'} {net} worst clock cell at {arguments.scale} x load: "
                     f"{worst_clock_pct:.3f}% ({clock[0][1]}), limit {arguments.clock_limit}%, {len(clock)} clock cells")
        with open(out / f"clock_cells_{net}.tsv", "w") as table:
            table.write("instance\tdrop_mv_scaled\tdrop_pct_scaled\n")
            for drop, name in clock:
                table.write(f"{name}\t{1000 * drop:.3f}\t{100 * drop / arguments.supply:.4f}\n")
        for drop, name in clock[:arguments.worst]:
            lines.append(f"  {net} {name} {1000 * drop:.2f} mV")

    (out / "ir_report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ir_report: {'PASS' if verdict else 'FAIL'}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
