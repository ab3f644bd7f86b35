#!/usr/bin/env python3
# Signal routing layers, Metal1 to Metal5: python3 scripts/check_signal_layers.py [DB]
"""No signal net has metal or vias above Metal5, except between a pad cell and its bond pad.

Every net that is not power or ground is judged, clocks included. Its shapes
are the wire the router drew, any special wire, its ports' pins and the pin
geometry of the cells it connects. A shape counts when it lies on a layer
above Metal5 (TopVia1, TopMetal1, TopVia2, TopMetal2).

The kit's pad pin meets the bond pad on Metal2 to TopMetal2, and the flow
gives each pad net a port on TopMetal2 over its bond pad. A pad net is
therefore one whose pins are exactly the pad pin of one pad cell, bond pads
that abut that cell and ports whose pins lie on those bond pads. Its top-layer
shapes pass when they stay inside the box of the pad cell and its bond pads.
Every other top-layer shape is a miss.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

HIGHEST_SIGNAL_LAYER = "Metal5"
PAD_PIN = "pad"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
LEFS = [os.path.join(PLATFORM, name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]


class CheckError(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database at {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            if not os.path.isfile(lef):
                raise CheckError(f"no LEF at {lef}")
            odb.read_lef(database, lef)
        if odb.read_def(database.getTech(), path) is None:
            raise CheckError(f"{path} could not be read")
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return database, chip.getBlock()


def top_layers(tech):
    """Layers above the highest signal layer, routing and cut, in stack order."""
    names = [layer.getName() for layer in tech.getLayers()]
    if HIGHEST_SIGNAL_LAYER not in names:
        raise CheckError(f"the technology has no {HIGHEST_SIGNAL_LAYER}")
    above = names[names.index(HIGHEST_SIGNAL_LAYER) + 1:]
    if not above:
        raise CheckError(f"the technology has no layer above {HIGHEST_SIGNAL_LAYER}")
    return above


def via_layers(via):
    names = {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}
    return names | {via.getBottomLayer().getName(), via.getTopLayer().getName()}


def wire_shapes(wire, top):
    """(layer, box) of every top-layer segment, via and patch of a routed wire."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            point = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if layer in top:
                start = point or (x, y)
                found.append((layer, (min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y))))
            point = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for name in sorted(via_layers(via) & top):
                found.append((name, (point[0], point[1], point[0], point[1])))
            # The path goes on from the via on its other layer
            bottom, upper = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = bottom if layer == upper else upper
        elif op == odb.dbWireDecoder.RECT:
            if layer in top:
                x0, y0, x1, y1 = decoder.getRect()
                found.append((layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)))
    return found


def special_shapes(net, top):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            extent = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                found += [(name, extent) for name in sorted(via_layers(via) & top)]
            elif box.getTechLayer().getName() in top:
                found.append((box.getTechLayer().getName(), extent))
    return found


def port_shapes(net, top):
    found = []
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in top:
                    found.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def pin_shapes(iterm, top, cache):
    """Top-layer geometry of an instance pin, placed."""
    key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
    if key not in cache:
        cache[key] = any(shape.getTechLayer() is not None and shape.getTechLayer().getName() in top
                         for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry())
    if not cache[key]:
        return []
    return [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in iterm.getGeometries() if layer is not None and layer.getName() in top]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def pad_connection(net):
    """Box of the pad cell and its bond pads when the net is a pad connection, else a reason why not."""
    pads = []
    bonds = []
    others = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.isPad() and iterm.getMTerm().getName() == PAD_PIN:
            pads.append(iterm.getInst())
        elif master.isCover():
            bonds.append(iterm.getInst())
        else:
            others.append(iterm)
    if not pads:
        return None, "no pad cell"
    if len(pads) > 1:
        return None, f"{len(pads)} pad cells"
    if others:
        return None, f"also connects {others[0].getInst().getName()}/{others[0].getMTerm().getName()}"
    pad_box = box_of(pads[0].getBBox())
    boxes = [pad_box]
    for bond in bonds:
        bond_box = box_of(bond.getBBox())
        if not touches(bond_box, pad_box):
            return None, f"bond pad {bond.getName()} is away from {pads[0].getName()}"
        boxes.append(bond_box)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if not any(inside(box_of(box), bond_box) for bond_box in boxes[1:]):
                    return None, f"port {bterm.getName()} is not on a bond pad of {pads[0].getName()}"
    if not bonds and not net.getBTerms():
        return None, f"{pads[0].getName()} has neither bond pad nor port"
    region = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return region, pads[0].getName()


def main():
    parser = argparse.ArgumentParser(description="signal nets on Metal1 to Metal5")
    parser.add_argument("database", nargs="?", default="build/flow_backend/results/ihp-sg13g2/ths_chip/base/6_final.odb")
    args = parser.parse_args()

    passed = True
    try:
        database, block = load(args.database)
        top = top_layers(database.getTech())
        order = {name: index for index, name in enumerate(top)}
        top = set(top)
        scale = block.getDbUnitsPerMicron()
        cache = {}
        checked = 0
        pad_nets = 0
        pad_layers = set()
        offending = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            checked += 1
            shapes = special_shapes(net, top) + port_shapes(net, top)
            if net.getWire() is not None:
                shapes += wire_shapes(net.getWire(), top)
            for iterm in net.getITerms():
                shapes += pin_shapes(iterm, top, cache)
            if not shapes:
                continue

            region, reason = pad_connection(net)
            if region is not None:
                outside = [shape for shape in shapes if not inside(shape[1], region)]
                if not outside:
                    pad_nets += 1
                    pad_layers |= {shape[0] for shape in shapes}
                    continue
                shapes = outside
                reason = f"beyond {reason} and its bond pad"
            else:
                reason = f"not a pad connection ({reason})"
            offending += 1
            layers = ", ".join(sorted({shape[0] for shape in shapes}, key=order.get))
            x0, y0 = shapes[0][1][:2]
            count = f"{len(shapes)} shape{'s' if len(shapes) > 1 else ''}"
            print(f"FAIL {net.getName()}: {layers}, {count} from ({x0 / scale:.2f}, {y0 / scale:.2f}), {reason}")

        if checked == 0:
            raise CheckError(f"{args.database} has no signal net")
        passed = offending == 0
        print(f"{'PASS' if passed else 'FAIL'} signal nets: {checked} checked, {offending} with shapes on "
              f"{', '.join(sorted(top, key=order.get))}")
        print(f"PASS pad connections: {pad_nets} pad nets between pad cell and bond pad"
              f"{' on ' + ', '.join(sorted(pad_layers, key=order.get)) if pad_layers else ''}")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        passed = False
    print("PASS signal_layers" if passed else "FAIL signal_layers")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
