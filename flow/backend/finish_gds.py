# Seal ring and fill for the streamed GDS: klayout -n sg13g2 -zz -r finish_gds.py -rd input=GDS -rd output=GDS -rd top=CELL -rd def_file=DEF -rd sealring=SCRIPT [-rd threads=N]
"""Every added shape goes into the design's top cell, flat, so the cells and
wiring stay exactly as the database has them. Fill is drawn on the kit's
filler datatype (22) as a regular grid of squares, each wholly inside the
free area of its layer, and the grid's pitch on each metal layer is chosen
for a global density inside the kit's bounds. The work runs in tiles whose
edges fall between grid squares, so no square is cut or drawn twice. Every
pitch, tile and square edge is a multiple of the kit's 5 nm grid.
"""

import os
import re
import subprocess
import sys
import tempfile
import time

import pya

START = time.time()
FILLER = 22
NOFILL = 23
CHIP_MARGIN_UM = 5.0
TILE_UM = 300.0
# A tile whose drawn metal covers less than this takes the densest grid, so
# that every 800 um window of the density rules reaches its 25 %
SPARSE_TILE = 0.30
THREADS = int(globals().get("threads", 4))
GRID_UM = 0.005

# GDS layers of the kit
ACTIV, GATPOLY, CONT, METAL1, METAL2, METAL3, METAL4, METAL5 = 1, 5, 6, 8, 10, 30, 50, 67
TOPMETAL1, TOPMETAL2, EDGESEAL, PASSIV, TRANS, NOMETFILLER = 126, 134, 39, 9, 26, 160

# Metal fill: name, layer, square side and space to other metal (um), the
# densest and sparsest pitch, the global density aimed at, and whether the
# room left between routes takes cut pieces as well. The kit allows 35 to
# 60 % on Metal1 to Metal5 and 25 to 70 % on the top metals.
# In run r04 Metal2 reached only 33.6 % at the densest pitch of 3.2 um
# (M2.j asks 35 %), so the lower metals may now go to 2.6 um.
METALS = [
    ("Metal1", METAL1, 1.0, 0.42, 1.8, 6.0, 0.45, False),
    ("Metal2", METAL2, 2.0, 0.42, 2.6, 8.0, 0.45, True),
    ("Metal3", METAL3, 2.0, 0.42, 2.6, 8.0, 0.45, True),
    ("Metal4", METAL4, 2.0, 0.42, 2.6, 8.0, 0.45, False),
    ("Metal5", METAL5, 2.0, 0.42, 2.6, 8.0, 0.45, False),
    ("TopMetal1", TOPMETAL1, 5.0, 3.0, 8.0, 16.0, 0.40, False),
    ("TopMetal2", TOPMETAL2, 5.0, 3.0, 8.0, 16.0, 0.40, False),
]

# Over routed logic Metal2 and Metal3 are mostly free, but seldom 2.84 um
# wide, so a 2 um square rarely fits: in run r06 the 800 um windows there
# held 15 to 25 % (M2Fil.h and M3Fil.h ask 25 %). In sparse tiles the room
# the squares leave is cut into cells of 5 um, 0.42 um apart, and each cell
# keeps the part of the room a 1 um square can sweep. Pieces with a waist
# under 1 um or closer than 0.42 um to another piece are dropped, and so is
# a piece that leaves the room: opening a room with a diagonal edge (the
# chamfered supply bands at the pad ring's corners) left rectilinear pieces
# whose corners came 0.40 um from Metal3 in run r11 (M3Fil.c).
PIECE_PITCH_UM = 5.0
PIECE_WIDTH_UM = 1.0

# Front-end fill, outside every cell: an Activ square of 3.4 um on a 5 um
# grid, and a GatPoly cross of two 1.4 x 4.2 um arms in the gaps at its
# upper right corner, 0.1 um clear of the Activ squares around it. Arms in
# line end 0.8 um apart, the GatPoly fill space (GFil.c). (Bars of
# 2.7 x 1.4 um in both gaps stood 0.14 um apart at the corners of diagonal
# neighbours, 97,514 markers in run r04, and the bars of run r06 left
# GatPoly at 14.7 % of the 15 % that GFil.g asks.) Its spacing rule to
# Activ concerns drawn Activ only.
FEOL_PITCH_UM = 5.0
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
GATPOLY_BOXES = [(2.1, 3.5, 6.3, 4.9), (3.5, 2.1, 4.9, 6.3)]
CELL_KEEPOUT_UM = 1.2


def say(text):
    print(f"finish_gds: {text} ({time.time() - START:.0f} s)", flush=True)


class Total(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def die_box(def_path):
    units = 1000.0
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return pya.DBox(x0, y0, x1, y1)
    sys.exit(f"finish_gds: no DIEAREA in {def_path}")


def processor(layout, top, layers, regions, tile_um, origin=None, border_um=0.0):
    """A tiling processor over the listed layers, each with its drawing, pin and filler shapes."""
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = THREADS
    tiles.tile_size(tile_um, tile_um)
    if origin is not None:
        tiles.tile_origin(*origin)
    if border_um:
        tiles.tile_border(border_um, border_um)
    names = []
    for name, (layer, datatypes) in layers.items():
        parts = []
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            part = f"{name}_{datatype}"
            tiles.input(part, layout, top.cell_index(), index)
            parts.append(part)
        names.append((name, parts))
    for name, region in regions.items():
        tiles.input(name, region)
    return tiles, names


def union(names, name):
    parts = dict(names)[name]
    return "(" + " + ".join(parts) + ")" if parts else None


def joined(terms):
    return " + ".join(term for term in terms if term is not None)


def on_grid(value_um, dbu):
    """A length in database units, rounded to the manufacturing grid."""
    step = int(round(GRID_UM / dbu))
    return step * int(round(value_um / dbu / step))


def lattice(start, stop, pitch, tile):
    """Square origins along one axis: each tile starts its own row at its edge."""
    per_tile = max(1, tile // pitch)
    return [origin + k * pitch for origin in range(start, stop, tile) for k in range(per_tile)]


def grid(bounds, box_um, pitch, tile, dbu):
    x0, y0, x1, y1 = (on_grid(value, dbu) for value in box_um)
    boxes = pya.Region()
    for y in lattice(bounds.bottom, bounds.top, pitch, tile):
        for x in lattice(bounds.left, bounds.right, pitch, tile):
            boxes.insert(pya.Box(x + x0, y + y0, x + x1, y + y1))
    return boxes


def seal_ring(layout, top, die, script, work):
    """The kit's seal ring, sized to the die and copied flat into the top cell."""
    ring_gds = os.path.join(work, "sealring.gds")
    # The generator's width runs along y
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={die.height()}", "-rd", f"height={die.width()}",
               "-rd", f"offset_x={die.left}", "-rd", f"offset_y={die.bottom}",
               "-rd", f"output={ring_gds}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(ring_gds):
        sys.exit(f"finish_gds: the seal ring generator failed:\n{result.stdout}\n{result.stderr}")
    ring = pya.Layout()
    ring.read(ring_gds)
    ring_top = ring.top_cell()
    ring_top.flatten(True)
    bounds = ring_top.dbbox()
    if abs(bounds.width() - die.width()) > 0.01 or abs(bounds.height() - die.height()) > 0.01:
        sys.exit(f"finish_gds: the seal ring measures {bounds.width()} x {bounds.height()} um, "
                 f"the die {die.width()} x {die.height()} um")
    shapes = 0
    scale = pya.ICplxTrans(ring.dbu / layout.dbu)
    for index in ring.layer_indexes():
        info = ring.get_info(index)
        target = layout.layer(info.layer, info.datatype)
        for shape in ring_top.shapes(index).each():
            top.shapes(target).insert(shape, scale)
            shapes += 1
    say(f"seal ring {bounds.width():.1f} x {bounds.height():.1f} um at ({bounds.left:.1f}, {bounds.bottom:.1f}), {shapes} shapes")


def main():
    layout = pya.Layout()
    layout.read(input)
    top = layout.cell(globals().get("top", "ths_chip"))
    if top is None:
        sys.exit("finish_gds: no top cell")
    dbu = layout.dbu
    die = die_box(def_file)
    seal_ring(layout, top, die, sealring, tempfile.mkdtemp(prefix="finish_gds_"))

    # Fill stays inside the seal ring, clear of it by a margin
    inside = pya.Region(top.begin_shapes_rec(layout.find_layer(EDGESEAL, 0))).holes()
    inside.merge()
    inside.size(-int(CHIP_MARGIN_UM / dbu))
    if inside.is_empty():
        sys.exit("finish_gds: the seal ring encloses nothing")
    chip_area = die.width() * die.height()
    bounds = pya.Box(int(die.left / dbu), int(die.bottom / dbu), int(die.right / dbu), int(die.top / dbu))

    # Front end: cell outlines keep the fill away from every device
    outlines = pya.Region()
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
    outlines.merge()
    outlines.size(int(CELL_KEEPOUT_UM / dbu))
    free = inside - outlines
    for layer, datatype in ((ACTIV, NOFILL), (GATPOLY, NOFILL), (TRANS, 0)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            free -= pya.Region(top.begin_shapes_rec(index)).sized(int(1.1 / dbu))
    feol_pitch = on_grid(FEOL_PITCH_UM, dbu)
    activ = grid(bounds, ACTIV_BOX, feol_pitch, feol_pitch, dbu).inside(free)
    gatpoly = pya.Region()
    for box in GATPOLY_BOXES:
        gatpoly += grid(bounds, box, feol_pitch, feol_pitch, dbu).inside(free)
    gatpoly.merge()
    top.shapes(layout.layer(ACTIV, FILLER)).insert(activ)
    top.shapes(layout.layer(GATPOLY, FILLER)).insert(gatpoly)
    for name, layer in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
        total = Total()
        tiles, names = processor(layout, top, {"shapes": (layer, (0, FILLER))}, {}, TILE_UM)
        tiles.output("total", total)
        tiles.queue(f"_output(total, ({union(names, 'shapes')} & _tile).area)")
        tiles.execute(f"{name} density")
        say(f"{name:9s} density {100 * total.value * dbu * dbu / chip_area:5.1f} %")

    # Metals: the free area first, then the pitch that brings the layer to its aim
    for name, layer, side, space, densest, sparsest, aim, pieces in METALS:
        layers = {"metal": (layer, (0, 2, FILLER)), "nofill": (layer, (NOFILL,)),
                  "nometal": (NOMETFILLER, (0,)), "trans": (TRANS, (0,)), "passiv": (PASSIV, (0,))}
        guard = 5.0 if layer in (TOPMETAL1, TOPMETAL2) else 0.0
        covered, room = Total(), Total()
        tiles, names = processor(layout, top, layers, {"inside": inside}, TILE_UM, border_um=max(space, guard) + 1.0)
        tiles.output("covered", covered)
        tiles.output("room", room)
        tiles.var("space", int(round(space / dbu)))
        tiles.var("guard", int(round(guard / dbu)))
        terms = [f"{union(names, 'metal')}.sized(space)", union(names, "nofill"), union(names, "nometal")]
        if union(names, "trans"):
            terms.append(f"{union(names, 'trans')}.sized(1000)")
        if guard and union(names, "passiv"):
            terms.append(f"{union(names, 'passiv')}.sized(guard)")
        blocked = joined(terms)
        tiles.queue(f"_output(covered, ({union(names, 'metal')} & _tile).area); "
                    f"_output(room, ((inside & _tile) - ({blocked})).area)")
        tiles.execute(f"{name} room")
        covered_um2 = covered.value * dbu * dbu
        room_um2 = room.value * dbu * dbu
        wanted = aim * chip_area - covered_um2
        if wanted <= 0 or room_um2 <= 0:
            say(f"{name:9s} drawn {100 * covered_um2 / chip_area:5.1f} %, no fill needed")
            continue
        # Both grids restart at every tile edge, so the tile is a whole
        # number of regular pitches and the dense grid leaves a wider gap there
        pitch = on_grid(min(sparsest, max(densest, side / (wanted / room_um2) ** 0.5)), dbu)
        tile = pitch * max(1, int(TILE_UM / dbu) // pitch)
        dense_pitch = on_grid(densest, dbu)
        piece_pitch = on_grid(PIECE_PITCH_UM, dbu)
        regular = grid(bounds, (0.0, 0.0, side, side), pitch, tile, dbu)
        dense = grid(bounds, (0.0, 0.0, side, side), dense_pitch, tile, dbu)
        cells = grid(bounds, (0.0, 0.0, PIECE_PITCH_UM - space, PIECE_PITCH_UM - space), piece_pitch, tile, dbu) \
            if pieces else pya.Region()
        fill = pya.Region()
        tiles, names = processor(layout, top, layers, {"inside": inside, "grid": regular, "dense": dense,
                                                       "cells": cells, "none": pya.Region()},
                                 tile * dbu, origin=(die.left, die.bottom), border_um=max(space, guard) + 1.0)
        tiles.output("fill", fill)
        tiles.var("space", int(round(space / dbu)))
        tiles.var("guard", int(round(guard / dbu)))
        tiles.var("sparse", SPARSE_TILE)
        tiles.var("half", on_grid(PIECE_WIDTH_UM / 2, dbu))
        tiles.var("width", on_grid(PIECE_WIDTH_UM, dbu))
        tiles.queue(f"var room = (inside & _tile) - ({blocked}); "
                    f"var thin = ({union(names, 'metal')} & _tile).area < sparse * _tile.area; "
                    f"var squares = thin ? dense.inside(room) : grid.inside(room); "
                    f"var slots = thin ? cells : none; "
                    f"var cut = ((room - squares.sized(space)) & slots).sized(-half).sized(half).rectilinear; "
                    f"var wide = cut.not_interacting(cut.non_rectangles.width_check(width).polygons(1)); "
                    f"var apart = wide.not_interacting(wide.space_check(space).polygons(1)); "
                    f"_output(fill, squares + apart.inside(room))")
        tiles.execute(f"{name} fill")
        top.shapes(layout.layer(layer, FILLER)).insert(fill)
        density = (covered_um2 + fill.area() * dbu * dbu) / chip_area
        say(f"{name:9s} drawn {100 * covered_um2 / chip_area:5.1f} %, {fill.count():8d} shapes, squares of {side} um "
            f"at {pitch * dbu:.3f} um, density {100 * density:5.1f} %")

    layout.write(output)
    say(f"wrote {output}")


main()
