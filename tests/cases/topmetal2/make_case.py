# Writes a layout for the TopMetal2 spacing check's case: two TopMetal2 lines WIDTH um
# wide and 200 um long, SPACE um apart. At a width of 10 um and a space of 3.0 um the
# check must find one marker of TM2.bR, at 5.0 um none; lines 5.0 um wide are not wide
# lines, and the check must fail on a layout that has none.
# Run as: klayout -b -r make_case.py -rd output=FILE.gds -rd space=UM -rd width=UM
import pya

TOPMETAL2 = (134, 0)
LENGTH = 200.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
layer = layout.layer(*TOPMETAL2)
gap = float(space)
WIDTH = float(width)
top.shapes(layer).insert(pya.DBox(0.0, 0.0, LENGTH, WIDTH))
top.shapes(layer).insert(pya.DBox(0.0, WIDTH + gap, LENGTH, 2 * WIDTH + gap))
layout.write(output)
