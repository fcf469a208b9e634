import re
import sys

# Signal wires and vias of a DEF that enter a box on the given layers.
def_file, x1, y1, x2, y2 = sys.argv[1], *map(float, sys.argv[2:6])
layers = set(sys.argv[6].split())

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
if section is None:
    sys.exit("no NETS section in " + def_file)
box = [v * units for v in (x1, y1, x2, y2)]

def inside(xa, ya, xb, yb):
    return min(xa, xb) < box[2] and max(xa, xb) > box[0] and min(ya, yb) < box[3] and max(ya, yb) > box[1]

found = []
wires = 0
for net in section.group(1).split(";"):
    name = net.split()[1] if len(net.split()) > 1 else ""
    for route in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=\s+NEW\s|\s*$)", net, re.S):
        layer, body = route.group(1), route.group(2)
        if layer not in layers:
            continue
        wires += 1
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body):
            px = points[-1][0] if x == "*" and points else float(x) if x != "*" else 0.0
            py = points[-1][1] if y == "*" and points else float(y) if y != "*" else 0.0
            points.append((px, py))
        if len(points) == 1:
            points.append(points[0])
        for a, b in zip(points, points[1:]):
            if inside(a[0], a[1], b[0], b[1]):
                found.append(name)
                break

nets = sorted(set(found))
print(f"{wires} wires on {' '.join(sorted(layers))}, {len(found)} of them on {len(nets)} nets in the keep-out")
for name in nets[:10]:
    print("  " + name)
if wires == 0:
    sys.exit("no wires read")
sys.exit(1 if found else 0)
