#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"\b(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)\s*\)")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def scan_port(chain):
    return f"adc_i[{chain}]" if chain < 10 else f"adc_q[{chain - 10}]"


def pad_net(text, port, pin):
    match = re.search(r"sg13g2_IOPad\w+\s+\S+\s*\(([^;]*?\.pad\(" + re.escape(port) + r"\)[^;]*)\);", text)
    if not match:
        sys.exit(f"no pad for {port}")
    return dict(PIN.findall(match.group(1)))[pin]


def replace_pin(text, match, pin, value):
    body, count = re.subn(r"\." + pin + r"\(\s*(\\\S+|[^\s)]+)\s*\)", f".{pin}({value})", match.group(0), count=1)
    if count != 1:
        sys.exit(f"{match.group(2)} has no pin {pin}")
    return text[:match.start()] + body + text[match.end():]


def cut_chain(text, chain):
    # The placer may put buffers or inverter pairs between two links of a chain.
    flop_on_scan_data = {}
    fanout = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if match.group(1).startswith("sg13g2_sdf"):
            flop_on_scan_data[pins["SCD"]] = (match, pins["Q"])
        elif REPEATER.match(match.group(1)):
            fanout.setdefault(pins["A"], []).append(pins.get("X", pins.get("Y")))

    def next_flop(net):
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in flop_on_scan_data:
                return flop_on_scan_data[net]
            if net not in seen:
                seen.add(net)
                pending.extend(fanout.get(net, []))
        return None

    links = []
    net = pad_net(text, scan_port(chain), "p2c")
    while len(links) <= len(flop_on_scan_data):
        found = next_flop(net)
        if found is None:
            break
        match, net = found
        links.append(match)
    if len(links) < 2:
        sys.exit(f"chain {chain} has {len(links)} flops")

    # The pin is left open, as a broken wire would leave it.
    middle = links[len(links) // 2]
    print(f"chain {chain}: {len(links)} flops, scan data of flop {len(links) // 2} "
          f"({middle.group(2)}) left open")
    return replace_pin(text, middle, "SCD", "")


def drop_reset(text, port):
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        for output in ("Q", "X", "Y"):
            if output in pins:
                driver[pins[output]] = (match, pins)

    # Since ECO 2 irq comes through an OR of spare gates, so every input of a gate is
    # followed, nearest the pad first, up to the first flop with a reset.
    pending = [pad_net(text, port, "c2p")]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen or net not in driver:
            continue
        seen.add(net)
        match, pins = driver[net]
        if "RESET_B" in pins:
            print(f"{port}: reset of {match.group(2)} tied off")
            return replace_pin(text, match, "RESET_B", "1'b1")
        pending.extend(value for name, value in pins.items() if name not in ("Q", "X", "Y"))
    sys.exit(f"no flop with a reset drives {port}")


def swap_gate(text, port):
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        for output in ("Q", "X", "Y"):
            if output in pins:
                driver[pins[output]] = (match, pins)

    # The first OR or AND of the port's fan-in, nearest the pad, that reads a flop itself
    # takes the opposite function, with the same pin names.
    pending = [pad_net(text, port, "c2p")]
    seen = set()
    while pending:
        net = pending.pop(0)
        if net in seen or net not in driver:
            continue
        seen.add(net)
        match, pins = driver[net]
        if "CLK" in pins:
            continue
        inputs = [value for name, value in pins.items() if name not in ("Q", "X", "Y")]
        reads_flop = any(value in driver and "CLK" in driver[value][1] for value in inputs)
        swapped = re.sub(r"^sg13g2_(n?)(or|and)", lambda parts: "sg13g2_" + parts.group(1) +
                         {"or": "and", "and": "or"}[parts.group(2)], match.group(1))
        if reads_flop and swapped != match.group(1):
            print(f"{port}: {match.group(2)} changed from {match.group(1)} to {swapped}")
            return text[:match.start(1)] + swapped + text[match.end(1):]
        pending.extend(inputs)
    sys.exit(f"no OR or AND that reads a flop drives {port}")


if len(sys.argv) != 5 or sys.argv[1] not in ("cut-chain", "drop-reset", "swap-gate"):
    sys.exit("usage: break_netlist.py cut-chain CHAIN | drop-reset PORT | swap-gate PORT  NETLIST_IN NETLIST_OUT")
fault, where, source, target = sys.argv[1:]
text = open(source).read()
if fault == "cut-chain":
    text = cut_chain(text, int(where))
elif fault == "drop-reset":
    text = drop_reset(text, where)
else:
    text = swap_gate(text, where)
open(target, "w").write(text)
