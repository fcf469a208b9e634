import sys

import pya

# FILL
# Each metal gets fill rectangles on its filler datatype wherever it is free, inside
# the seal ring, and Activ and GatPoly get theirs outside every cell. Sizes and spacings
# are the kit's fill rules. A placed cell keeps fill off the whole outline of its shapes
# on that layer, which is coarser than its shapes but spares flattening every cell.
FILLER = 22
LAYERS = [
    # name, layer, width, height, space between fill, distance to the layer's shapes
    # Metal2 and Metal4 run upright, so their fill stands upright between the wires.
    ("Metal1", 8, 5.0, 2.0, 0.45, 0.45),
    ("Metal2", 10, 2.0, 5.0, 0.45, 0.45),
    ("Metal3", 30, 5.0, 2.0, 0.45, 0.45),
    ("Metal4", 50, 2.0, 5.0, 0.45, 0.45),
    ("Metal5", 67, 5.0, 2.0, 0.45, 0.45),
    ("TopMetal1", 126, 5.0, 10.0, 3.0, 3.0),
    ("TopMetal2", 134, 5.0, 10.0, 3.0, 3.0),
]

# Activ and GatPoly fill keep this far from any cell, since every cell holds wells and
# diffusion.
FRONT_LAYERS = [
    # name, layer, width, height, step along x, step along y
    ("Activ", 1, 3.4, 3.4, 5.0, 5.0),
    ("GatPoly", 5, 5.0, 1.4, 6.0, 2.5),
]
FRONT_DISTANCE = 1.1
# The memories' transistors (TRANS) and the pad openings (Passiv) keep fill further off.
KEEP_OFF = [(26, 0, 1.0, 4.9), (9, 0, 3.0, 3.0)]
SEAL_MARGIN = float(seal_margin)

# Cells larger than this (the seal ring) block by their shapes, not their outline.
LARGE = 1000.0

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
instances = list(top.each_inst())

# The layout, seal ring included, must span exactly the die.
size = (top.bbox().width() * dbu, top.bbox().height() * dbu)
if abs(size[0] - float(die_width)) > 0.01 or abs(size[1] - float(die_height)) > 0.01:
    print(f"fill: the layout spans {size[0]:.3f} x {size[1]:.3f} um, the die {die_width} x {die_height} um")
    sys.exit(1)

def um(value):
    return int(round(value / dbu))

def outlines(number, datatypes):
    region = pya.Region()
    indices = [layout.find_layer(number, datatype) for datatype in datatypes]
    indices = [index for index in indices if index is not None]
    for index in indices:
        region.insert(top.shapes(index))
        for inst in instances:
            box = inst.bbox(index)
            if box.empty():
                continue
            if box.width() > um(LARGE) or box.height() > um(LARGE):
                shapes = pya.Region(layout.begin_shapes(inst.cell_index, index))
                region.insert(shapes.transformed(inst.cplx_trans))
            else:
                region.insert(box)
    return region

area = pya.Region(top.bbox().enlarged(-um(SEAL_MARGIN), -um(SEAL_MARGIN)))
keep_off = [(outlines(number, [datatype]), metal, top_metal) for number, datatype, metal, top_metal in KEEP_OFF]

for name, number, width, height, space, distance in LAYERS:
    blocked = outlines(number, [0, 2, FILLER]).sized(um(distance))
    for region, metal, top_metal in keep_off:
        blocked += region.sized(um(top_metal if name.startswith("Top") else metal))
    free = area - blocked

    cell = layout.create_cell(f"fill_{name}")
    half = um(space) // 2
    cell.shapes(layout.layer(number, FILLER)).insert(pya.Box(half, half, half + um(width), half + um(height)))
    step = pya.Box(0, 0, um(width) + 2 * half, um(height) + 2 * half)
    top.fill_region(free, cell.cell_index(), step, None)

# FRONT END FILL
cells = pya.Region()
for inst in instances:
    box = inst.bbox()
    if box.width() > um(LARGE) or box.height() > um(LARGE):
        for number in (1, 5, 6, 14, 31):
            index = layout.find_layer(number, 0)
            if index is not None:
                shapes = pya.Region(layout.begin_shapes(inst.cell_index, index))
                cells.insert(shapes.transformed(inst.cplx_trans))
    else:
        cells.insert(box)
front_free = area - cells.sized(um(FRONT_DISTANCE)) - keep_off[0][0].sized(um(FRONT_DISTANCE))
for name, number, width, height, step_x, step_y in FRONT_LAYERS:
    cell = layout.create_cell(f"fill_{name}")
    left = (um(step_x) - um(width)) // 2
    bottom = (um(step_y) - um(height)) // 2
    cell.shapes(layout.layer(number, FILLER)).insert(pya.Box(left, bottom, left + um(width), bottom + um(height)))
    top.fill_region(front_free, cell.cell_index(), pya.Box(0, 0, um(step_x), um(step_y)), None)

layout.write(output)
