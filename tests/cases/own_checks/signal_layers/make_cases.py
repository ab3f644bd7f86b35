#!/usr/bin/env python3
# Bad inputs for the signal layer check: make_cases.py INPUT OUTDIR [--core NET] [--pad NET]
"""Writes good.odb (the input as read), bad_core.odb and bad_pad.odb.

In bad_core.odb one core net's wire is moved to TopMetal1, reached from
Metal5 by a TopVia1 at its first point. In bad_pad.odb one pad net gets a
TopMetal2 wire from its pad cell's outer edge to 200 um past the cell, into
the core.
INPUT is the small DEF beside this file or any routed database.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
LEFS = [os.path.join(PLATFORM, name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]


def load(path):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database


def segments(wire):
    """Point pairs of every path segment, whatever its layer."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            point = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and point != (x, y):
                found.append((point, (x, y)))
            point = (x, y)
    return found


def pad_cell(net):
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isPad() and iterm.getMTerm().getName() == "pad":
            return iterm.getInst()
    return None


def is_core_net(net):
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None or net.getBTerms():
        return False
    return all(not iterm.getInst().getMaster().isPad() for iterm in net.getITerms()) and segments(net.getWire())


def find_net(block, name, test):
    if name:
        net = block.findNet(name)
        if net is None or not test(net):
            sys.exit(f"make_cases: {name} does not fit")
        return net
    for net in block.getNets():
        if test(net):
            return net
    sys.exit("make_cases: no net fits")


def move_to_topmetal1(tech, net):
    pieces = segments(net.getWire())
    top_via = next(via for via in tech.getVias()
                   if via.getBottomLayer().getName() == "Metal5" and via.getTopLayer().getName() == "TopMetal1")
    metal5 = tech.findLayer("Metal5")
    topmetal1 = tech.findLayer("TopMetal1")
    encoder = odb.dbWireEncoder()
    encoder.begin(net.getWire())
    for index, (start, end) in enumerate(pieces):
        encoder.newPath(metal5 if index == 0 else topmetal1, "ROUTED")
        encoder.addPoint(*start)
        if index == 0:
            encoder.addTechVia(top_via)
        encoder.addPoint(*end)
    encoder.end()


def leave_pad(tech, block, net):
    """A TopMetal2 wire from the pad cell's outer edge inward, 200 um past the cell."""
    pad = pad_cell(net).getBBox()
    die = block.getDieArea()
    reach = 200 * block.getDbUnitsPerMicron()
    x = (pad.xMin() + pad.xMax()) // 2
    y = (pad.yMin() + pad.yMax()) // 2
    # Inward is away from the nearest die edge
    gaps = {"south": pad.yMin() - die.yMin(), "north": die.yMax() - pad.yMax(),
            "west": pad.xMin() - die.xMin(), "east": die.xMax() - pad.xMax()}
    side = min(gaps, key=gaps.get)
    start, end = {
        "south": ((x, pad.yMin()), (x, pad.yMax() + reach)),
        "north": ((x, pad.yMax()), (x, pad.yMin() - reach)),
        "west": ((pad.xMin(), y), (pad.xMax() + reach, y)),
        "east": ((pad.xMax(), y), (pad.xMin() - reach, y)),
    }[side]
    wire = net.getWire() or odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("TopMetal2"), "ROUTED")
    encoder.addPoint(*start)
    encoder.addPoint(*end)
    encoder.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("outdir")
    parser.add_argument("--core", help="core net to move (default: the first routed one)")
    parser.add_argument("--pad", help="pad net to extend (default: the first one)")
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)

    database = load(args.input)
    odb.write_db(database, os.path.join(args.outdir, "good.odb"))

    block = database.getChip().getBlock()
    net = find_net(block, args.core, is_core_net)
    move_to_topmetal1(database.getTech(), net)
    odb.write_db(database, os.path.join(args.outdir, "bad_core.odb"))
    print(f"bad_core.odb: {net.getName()} moved to TopMetal1")

    database = load(args.input)
    block = database.getChip().getBlock()
    net = find_net(block, args.pad, lambda candidate: pad_cell(candidate) is not None and bool(candidate.getBTerms()))
    leave_pad(database.getTech(), block, net)
    odb.write_db(database, os.path.join(args.outdir, "bad_pad.odb"))
    print(f"bad_pad.odb: {net.getName()} leaves {pad_cell(net).getName()} on TopMetal2")


if __name__ == "__main__":
    main()
