#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"\b(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)")
OUTPUTS = ("Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "p2c")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def fail(message):
    sys.exit(f"scan irq sources: {message}")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def parse(path):
    cells = []
    for match in INSTANCE.finditer(open(path).read()):
        cells.append((match.group(1), plain(match.group(2)), dict(PIN.findall(match.group(3)))))
    if not cells:
        fail(f"no cells in {path}")
    return cells


def pad_net(cells, port, pin):
    for cell, name, pins in cells:
        if cell.startswith("sg13g2_IOPad") and pins.get("pad") == port and pin in pins:
            return pins[pin]
    fail(f"no pad with a {pin} pin on port {port}")


# CHAINS
# The router may put buffers or inverter pairs between two links of a chain.
def chain_places(cells, report):
    on_scan_data = {}
    fanout = {}
    for cell, name, pins in cells:
        if cell.startswith("sg13g2_sdf"):
            on_scan_data[pins["SCD"]] = (name, pins["Q"])
        elif REPEATER.match(cell):
            fanout.setdefault(pins["A"], []).append(pins.get("X", pins.get("Y")))

    def next_flop(net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in on_scan_data:
                return on_scan_data[net]
            if net not in seen:
                seen.add(net)
                pending.extend(fanout.get(net, []))
        return None

    places = {}
    lines = open(report).read().splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "domain", "length", "scan_in"]:
        fail(f"{report}: header not understood")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{report} line {number} not understood")
        chain, length, port, last = int(fields[0]), int(fields[2]), fields[3], plain(fields[4])
        net = pad_net(cells, port, "p2c")
        links = []
        while len(links) <= length:
            found = next_flop(net)
            if found is None:
                break
            name, net = found
            places[name] = (chain, len(links))
            links.append(name)
        if len(links) != length or links[-1] != last:
            fail(f"chain {chain} from {port} traced through {len(links)} flops to "
                 f"{links[-1] if links else 'none'}, the report gives {length} to {last}")
    return places


# SOURCES
# Every input of a gate is followed back to a flop. A flop seen through Q_N counts
# inverted; anything else that drives the cone cannot be predicted from the chains.
def port_sources(cells, port):
    driver = {}
    for cell, name, pins in cells:
        for pin in OUTPUTS:
            if pin in pins and not cell.startswith("sg13g2_IOPad"):
                driver[pins[pin]] = (cell, name, pins, pin)
    sources = {}
    pending = [pad_net(cells, port, "c2p")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            fail(f"net {net} in the fan-in of {port} has no cell driver")
        cell, name, pins, output = driver[net]
        if "CLK" in pins:
            if not cell.startswith("sg13g2_sdf"):
                fail(f"{name} ({cell}) drives {port} but is no scan flop")
            sources[name] = output == "Q_N"
        elif cell.startswith("sg13g2_tie"):
            fail(f"{name} ({cell}) drives {port}")
        else:
            pending.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
    if not sources:
        fail(f"no flop drives {port}")
    return sources


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--port", default="irq")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

cells = parse(arguments.netlist)
places = chain_places(cells, arguments.chains)
sources = port_sources(cells, arguments.port)
with open(arguments.out, "w") as out:
    out.write("chain position inverted flop\n")
    for name in sorted(sources):
        if name not in places:
            fail(f"{name} drives {arguments.port} but is in no chain")
        chain, position = places[name]
        out.write(f"{chain} {position} {int(sources[name])} {name}\n")
print(f"scan irq sources: {len(sources)} flops behind {arguments.port}, table in {arguments.out}")
