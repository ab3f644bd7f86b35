# GDS read back into KLayout: one top cell, ths_chip, with shapes in it

import pya

layout = pya.Layout()
layout.read(gds)

# KLayout exits with 0 on SystemExit, so a fault is raised as an error
tops = [cell.name for cell in layout.top_cells()]
if tops != ["ths_chip"]:
    raise RuntimeError(f"{gds}: top cells {tops}, expected ths_chip alone")
box = layout.top_cell().dbbox()
if box.empty():
    raise RuntimeError(f"{gds}: ths_chip is empty")
print(f"gds: top cell ths_chip, {layout.cells()} cells, {box.width()} by {box.height()} um")
