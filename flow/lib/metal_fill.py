import os
import sys
import time

import pya

# FILL
# Each metal gets fill on its filler datatype wherever it is free, inside the seal ring,
# and Activ and GatPoly get theirs outside every cell. Sizes and spacings are the kit's
# filler rules. The fill goes in passes from large squares to small bars, each pass
# filling what the larger shapes left, so gaps between wires take fill too.
FILLER = 22
# Bars along the layer's wires: Metal2 and Metal4 run upright.
ACROSS = [(5.0, 5.0), (5.0, 2.0), (5.0, 1.0), (2.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
UPRIGHT = [(5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (2.0, 2.0), (1.0, 2.0), (1.0, 1.0)]
LAYERS = [
    # name, layer, shapes, space between fill, distance to the layer's shapes, space
    # between the largest shapes
    ("Metal1", 8, ACROSS, 0.42, 0.42, 0.42),
    ("Metal2", 10, UPRIGHT, 0.42, 0.42, 0.42),
    ("Metal3", 30, ACROSS, 0.42, 0.42, 0.42),
    ("Metal4", 50, UPRIGHT, 0.42, 0.42, 0.42),
    # Metal5 is dense where it is free; its squares stand apart to keep it under the
    # kit's maximum, while the bars between wires stay close.
    ("Metal5", 67, ACROSS, 0.42, 0.42, 1.5),
    ("TopMetal1", 126, [(5.0, 10.0)], 3.0, 3.0, 3.0),
    ("TopMetal2", 134, [(5.0, 10.0)], 3.0, 3.0, 3.0),
]

# Activ and GatPoly fill stack: a GatPoly square over an Activ square with the kit's end
# cap all round, so both fill the same spots. The stack keeps off every placed cell.
ACTIV, GATPOLY = 1, 5
FRONT = [(5.0, 5.0), (1.36, 5.0), (5.0, 1.36), (2.5, 2.5), (1.36, 1.36)]
END_CAP = 0.18
FRONT_SPACE = 0.8
FRONT_DISTANCE = 1.1
FRONT_LAYERS = (1, 5, 6, 7, 14, 28, 31, 32, 46)
# The memories' transistors (TRANS) and the pad openings (Passiv) keep fill further off.
KEEP_OFF = [(26, 0, 1.0, 4.9), (9, 0, 3.0, 3.0)]
SEAL_MARGIN = float(seal_margin)

# Cells larger than this (the seal ring) block by their shapes, not their outline.
LARGE = 1000.0
# The free area is cut into tiles ten 5 um squares wide, so no polygon grows large, and
# groups of tiles are worked on in parallel.
TILE = 54.21
GROUP = 4
THREADS = int(os.environ.get("NUM_THREADS", "1"))

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

# The layout, seal ring included, must span exactly the die.
size = (top.bbox().width() * dbu, top.bbox().height() * dbu)
if abs(size[0] - float(die_width)) > 0.01 or abs(size[1] - float(die_height)) > 0.01:
    print(f"fill: the layout spans {size[0]:.3f} x {size[1]:.3f} um, the die {die_width} x {die_height} um")
    sys.exit(1)

def um(value):
    return int(round(value / dbu))

def log(text):
    print(f"fill: {time.time() - start:5.0f} s {text}", flush=True)

# CELLS
# Vias are cells with wiring layers only; the seal ring is large. Every other placed
# cell blocks a layer by its whole outline where it has shapes on that layer.
WIRING = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
large, vias, layers_of = set(), set(), {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    layers_of[index] = {layout.get_info(i).layer for i in layout.layer_indexes() if not cell.bbox(i).empty()}
    if max(cell.bbox().width(), cell.bbox().height()) > um(LARGE):
        large.add(index)
    elif layers_of[index] <= WIRING:
        vias.add(index)
placed = [(inst.cell_index, inst.bbox()) for inst in top.each_inst() if inst.cell_index not in vias | large]
boxed = sorted({index for index, box in placed})

def indices(number):
    return [i for i in layout.layer_indexes() if layout.get_info(i).layer == number]

def shapes(number, skip=()):
    # Shapes on the layer, flat, leaving out the cells in skip.
    region = pya.Region()
    for index in indices(number):
        shapes_it = top.begin_shapes_rec(index)
        shapes_it.unselect_cells(list(skip))
        region.insert(shapes_it)
    return region

def outlines(number):
    return pya.Region([box for index, box in placed if number in layers_of[index]])

area = top.bbox().enlarged(-um(SEAL_MARGIN), -um(SEAL_MARGIN))
tiles = pya.Region()
for x in range(area.left, area.right, um(TILE)):
    for y in range(area.bottom, area.top, um(TILE)):
        tiles.insert(pya.Box(x, y, min(x + um(TILE), area.right) - 10, min(y + um(TILE), area.top) - 10))
keep_off = [(shapes(number), metal, top_metal) for number, datatype, metal, top_metal in KEEP_OFF]

def free_area(number, distance, blocked, smallest):
    # The tiles less the layer's shapes, those of the top cell, vias and the seal ring,
    # grown by distance, and less the blocked region; then less the parts too narrow
    # for a footprint of side smallest.
    processor = pya.TilingProcessor()
    iterators = []
    for index in indices(number) if number else []:
        iterators.append(top.begin_shapes_rec(index))
        iterators[-1].unselect_cells(boxed)
        processor.input(f"m{len(iterators)}", iterators[-1])
    processor.input("blocked", blocked)
    processor.input("tiles", tiles)
    free = pya.Region()
    processor.output("free", free)
    processor.tile_size(TILE * GROUP, TILE * GROUP)
    processor.tile_origin(area.left * dbu, area.bottom * dbu)
    processor.tile_border(10.0, 10.0)
    processor.threads = THREADS
    processor.dbu = dbu
    metal = " + ".join(f"m{k + 1}" for k in range(len(iterators)))
    grown = f"({metal}).sized({um(distance)}) + blocked" if metal else "blocked"
    narrow = um(smallest / 2) - 1
    processor.queue(f"_output(free, ((tiles & _tile) - ({grown})).sized({-narrow}).sized({narrow}))")
    processor.execute("fill")
    return free

def fill(free, name, boxes, passes):
    # Fills the free region in passes of (width, height, space); each pass fills what
    # the larger ones left. A fill shape sits half a space inside its footprint, and
    # footprints never overlap. boxes(half, w, h) gives the shapes of one fill.
    for width, height, space in passes:
        half = um(space) // 2
        cell = layout.create_cell(f"fill_{name}_{width:g}x{height:g}")
        for number, box in boxes(half, um(width), um(height)):
            cell.shapes(layout.layer(number, FILLER)).insert(box)
        footprint = pya.Box(0, 0, um(width) + 2 * half, um(height) + 2 * half)
        parts, polygons = pya.Region(), pya.Region()
        top.fill_region(free, cell.cell_index(), footprint, None, parts, pya.Vector(0, 0), polygons)
        free = parts + polygons
        if cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())

# METAL FILL
# Footprints keep half a space less than the distance off the layer's shapes, and never
# overlap them.
def margin(distance, space):
    return max(distance, space / 2) - space / 2

for name, number, shapes_of, space, distance, first in LAYERS:
    passes = [(w, h, first if k == 0 else space) for k, (w, h) in enumerate(shapes_of)]
    blocked = outlines(number).sized(um(margin(distance, space)))
    for region, metal, top_metal in keep_off:
        blocked += region.sized(um(margin(top_metal if name.startswith("Top") else metal, space)))
    smallest = min(min(w, h) for w, h in shapes_of) + space
    free = free_area(number, margin(distance, space), blocked, smallest)
    def rectangle(half, width, height):
        return [(number, pya.Box(half, half, half + width, half + height))]
    fill(free, name, rectangle, passes)
    log(name)

# FRONT END FILL
# The seal ring blocks by its shapes on the front end layers.
blocked = pya.Region([box for index, box in placed]) + keep_off[0][0]
for number in FRONT_LAYERS:
    blocked += shapes(number, boxed)
cap = um(END_CAP)
def stack(half, width, height):
    poly = pya.Box(half, half, half + width, half + height)
    return [(GATPOLY, poly), (ACTIV, poly.enlarged(-cap, -cap))]
smallest = min(min(w, h) for w, h in FRONT) + FRONT_SPACE
free = free_area(None, 0, blocked.sized(um(margin(FRONT_DISTANCE, FRONT_SPACE))), smallest)
fill(free, "front", stack, [(w, h, FRONT_SPACE) for w, h in FRONT])
log("Activ and GatPoly")

layout.write(output)
log("written")
