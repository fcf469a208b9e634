import re
from collections import deque

import pya

# UNITS
# Colour, legend and the module paths of each unit. Pads take the colour of the unit
# they serve.
UNITS = [
    (0x3b75af, "link 0", ["u_core.g_link[0]."], []),
    (0x59b6d0, "link 1", ["u_core.g_link[1]."], []),
    (0x519e3e, "link 2", ["u_core.g_link[2]."], []),
    (0xe377c2, "link 3", ["u_core.g_link[3]."], []),
    (0xc53a32, "loop unit", ["u_core.u_loop_unit."], []),
    (0x8d69b8, "phase measurement", ["u_core.u_phase_meas."], ["u_pad_pps", "u_pad_irq"]),
    (0xef8636, "SPI, registers, MBIST", ["u_core.u_spi_slave.", "u_core.u_reg_file.", "u_core.u_mbist."],
     ["u_pad_spi_"]),
    (0xd8c23a, "ADC input, sample bus",
     ["u_core.u_adc_capture.", "u_core.u_adc_fifo.", "u_core.u_sample_bus.", "u_core.u_adc_reset."],
     ["u_pad_adc_"]),
    (0x8c564b, "return generator, DAC", ["u_core.u_return_gen.", "u_core.u_dac_fifo.", "u_core.u_dac_out."],
     ["u_pad_dac_"]),
]
NEUTRAL = 0xd0d0d0
PAD = 0x9a9a9a
MACRO = 0x404040

# Nets with more pins than this (clocks, resets, scan enable, setting fan-out) do not
# carry a unit from one cell to the next.
MAX_PINS = 12

# LEF SIZES
sizes = {}
for lef in lefs.split():
    for name, width, height in re.findall(r"\nMACRO (\S+).*?\n\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

# PLACED CELLS
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
cells = {}
for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, width, height)


def unit_of_name(name):
    name = name.removeprefix("IO_BOND_")
    for index, (_, _, paths, pads) in enumerate(UNITS):
        if any(name.startswith(path) for path in paths + pads):
            return index
    return None


# UNITS OF UNNAMED CELLS
# Synthesis names only registers and macros after their module. Every other core cell
# takes the unit of the nearest named cell over nets of a few pins.
unit = {name: unit_of_name(name) for name in cells}
neighbours = {name: [] for name in cells}
nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
for net in nets.split(";"):
    pins = [inst.replace("\\", "") for inst in re.findall(r"\( (\S+) \S+ \)", net) if inst != "PIN"]
    if 1 < len(pins) <= MAX_PINS:
        for pin in pins:
            neighbours[pin].extend(pins)
queue = deque(name for name in cells if unit[name] is not None)
while queue:
    name = queue.popleft()
    for other in neighbours[name]:
        if unit[other] is None and not other.startswith(("u_pad", "IO_", "scan_en_tree")):
            unit[other] = unit[name]
            queue.append(other)

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
colours = [colour for colour, _, _, _ in UNITS] + [NEUTRAL, PAD, MACRO, 0xffffff, 0x000000]
layers = [layout.layer(index, 0) for index in range(len(colours))]
neutral, pad, macro, white, black = layers[len(UNITS):]
macros = []
for name, (master, x, y, width, height) in cells.items():
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("RM_"):
        macros.append((name, box, unit[name]))
    elif unit[name] is not None:
        top.shapes(layers[unit[name]]).insert(box)
    elif name.startswith(("u_pad", "IO_")):
        top.shapes(pad).insert(box)
    else:
        top.shapes(neutral).insert(box)

# LABELS
generator = pya.TextGenerator.default_generator()


def label(layer, words, x, y, size):
    region = generator.text(words, layout.dbu, size / generator.dheight())
    top.shapes(layer).insert(region.moved(int(x / layout.dbu), int(y / layout.dbu)))


# Macros are dark, edged and named in the colour of their unit.
for name, box, owner in macros:
    top.shapes(layers[owner]).insert(box)
    top.shapes(macro).insert(box.enlarged(-12, -12))
    words = re.search(r"\.u_(dump|candidates_a|candidates_b|results)", name).group(1).replace("_", " ")
    if words == "dump":
        words = UNITS[owner][1] + " dump"
    label(white, words + " SRAM", box.left + 40, box.center().y - 25, 50)

# Legend in three columns under the die
entries = UNITS + [(NEUTRAL, "scan enable, other", [], []), (PAD, "pads", [], []), (MACRO, "SRAM macro", [], [])]
for index, (colour, words, _, _) in enumerate(entries):
    x = (0, 0.28, 0.68)[index // 4] * die[2]
    y = -150 - index % 4 * 110
    top.shapes(layers[colours.index(colour)]).insert(pya.DBox(x, y, x + 70, y + 70))
    label(black, words, x + 110, y + 10, 50)

# IMAGE
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for index, colour in enumerate(colours):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % index
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = pya.DBox(0, -560, die[2], die[3])
height = round(int(image_width) * frame.height() / frame.width())
view.save_image_with_options(out, int(image_width), height, 0, 0, 0, frame, False)
counts = [sum(1 for value in unit.values() if value == index) for index in range(len(UNITS))]
print("picture: " + ", ".join(f"{words} {count}" for (_, words, _, _), count in zip(UNITS, counts))
      + f", other {len(cells) - sum(counts)} cells")
