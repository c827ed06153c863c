"""Cuts a window out of a GDS as a flat layout of its own: klayout -zz -r scripts/gds_window.py -rd gds_file=IN -rd box="x0 y0 x1 y1" -rd output=OUT (database units of the DEF)"""
import pya

layout = pya.Layout()
layout.read(gds_file)
x0, y0, x1, y1 = (int(value) for value in box.split())
scale = 0.001 / layout.dbu
window = pya.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
top = layout.top_cell()
clipped = layout.clip(top.cell_index(), window)
layout.cell(clipped).flatten(True)
layout.rename_cell(clipped, "window")
options = pya.SaveLayoutOptions()
options.select_cell(clipped)
layout.write(output, options)
