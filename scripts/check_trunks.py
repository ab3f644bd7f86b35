#!/usr/bin/env python3
# Clock trunks at double width and spacing: python3 scripts/check_trunks.py [DB] [--clock NAME=INST/PIN ...]
"""The trunk of clk_core and of clk_sys, from the pad to the first branch, carries a 2W2S rule.

A trunk starts at the pad's core-side pin (p2c) and follows single buffers
(one signal input, one output) until a net drives anything else. That net
holds the first branch point, so it belongs to the trunk too. Each trunk net
needs a non-default rule of at least twice the layer's default width and
spacing on every layer it uses, and every wire path must be drawn with it.
The router narrows a wide wire to the default width where it enters a pin.
Such a taper passes where it touches a pin of the net and runs no more than
TAPER_UM beyond the pins. Spacing is taken from the rule, which the router's
own check enforces.
"""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

CLOCKS = ["clk_core=u_pad_clk_core/p2c", "clk_sys=u_pad_clk_sys/p2c"]
TAPER_UM = 3.0
PIN_REACH_UM = 0.5
DEPTH = 64
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")


class CheckError(Exception):
    pass


def load(path, lefs):
    if not os.path.isfile(path):
        raise CheckError(f"no database at {path}")
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in lefs:
            odb.read_lef(database, lef)
        if odb.read_def(database.getTech(), path) is None:
            raise CheckError(f"{path} could not be read")
    else:
        odb.read_db(database, path)
    if database.getChip() is None:
        raise CheckError(f"{path} holds no design")
    return database


def signal_terms(master, direction):
    return [term for term in master.getMTerms()
            if term.getSigType() not in ("POWER", "GROUND") and term.getIoType() == direction]


def is_buffer(inst):
    master = inst.getMaster()
    return len(signal_terms(master, "INPUT")) == 1 and len(signal_terms(master, "OUTPUT")) == 1


def trace(block, start):
    """Trunk nets from the start pin to the first net that does not feed exactly one buffer."""
    if "/" in start:
        inst_name, pin_name = start.rsplit("/", 1)
        inst = block.findInst(inst_name)
        if inst is None:
            raise CheckError(f"no instance {inst_name}")
        iterm = inst.findITerm(pin_name)
        if iterm is None:
            raise CheckError(f"{inst_name} has no pin {pin_name}")
        net = iterm.getNet()
    else:
        port = block.findBTerm(start)
        if port is None:
            raise CheckError(f"no port {start}")
        net = port.getNet()
    trunk = []
    while net is not None:
        if net in trunk or len(trunk) == DEPTH:
            raise CheckError(f"the trace from {start} does not end")
        trunk.append(net)
        # An antenna diode on a trunk wire is no branch
        loads = [iterm for iterm in net.getITerms()
                 if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")
                 and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            return trunk
        output = signal_terms(loads[0].getInst().getMaster(), "OUTPUT")[0]
        net = loads[0].getInst().findITerm(output.getName()).getNet()
    raise CheckError(f"the trace from {start} ends on an unconnected buffer output")


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def length_outside(start, end, boxes):
    """Length of an axis-parallel segment that lies outside every box."""
    along_x = start[1] == end[1]
    if not along_x and start[0] != end[0]:
        return abs(end[0] - start[0]) + abs(end[1] - start[1])
    low, high = sorted((start[0], end[0]) if along_x else (start[1], end[1]))
    fixed = start[1] if along_x else start[0]
    spans = []
    for box in boxes:
        across = (box[1], box[3]) if along_x else (box[0], box[2])
        lengthwise = (box[0], box[2]) if along_x else (box[1], box[3])
        if across[0] <= fixed <= across[1] and lengthwise[1] > low and lengthwise[0] < high:
            spans.append((max(low, lengthwise[0]), min(high, lengthwise[1])))
    covered = 0
    reached = low
    for span_low, span_high in sorted(spans):
        span_low = max(span_low, reached)
        if span_high > span_low:
            covered += span_high - span_low
            reached = span_high
    return (high - low) - covered


def paths(wire):
    """Wire paths as (layer, rule or None, [points]); patches counted apart."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    patches = 0
    current = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current = [decoder.getLayer(), None, []]
            found.append(current)
        elif op == odb.dbWireDecoder.RULE:
            current[1] = decoder.getRule()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            current[2].append((point[0], point[1]))
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            # Points after a via lie on its other layer, at the default width until a rule says otherwise
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if current is not None:
                top, bottom = via.getTopLayer(), via.getBottomLayer()
                layer = bottom if current[0].getName() == top.getName() else top
                current = [layer, None, current[2][-1:]]
                found.append(current)
        elif op == odb.dbWireDecoder.RECT:
            patches += 1
    return found, patches


def check_net(block, net, scale):
    name = net.getName()
    problems = []
    rule = net.getNonDefaultRule()
    if rule is None:
        return [f"{name} has no non-default rule"], 0, 0, 0
    tech = block.getTech()
    wire = net.getWire()
    if wire is None:
        return [f"{name} is not routed"], 0, 0, 0
    found, patches = paths(wire)
    pins = pin_boxes(net)
    reach = PIN_REACH_UM * scale
    judged = 0
    checked_layers = {}
    narrow = []
    for layer, layer_rule, points in found:
        if len(points) < 2:
            continue
        lname = layer.getName()
        if lname not in checked_layers:
            ndr_layer = rule.getLayerRule(layer)
            default_width = layer.getWidth()
            default_space = layer.getSpacing()
            if ndr_layer is None:
                checked_layers[lname] = f"{name}: rule {rule.getName()} does not cover {lname}"
            elif ndr_layer.getWidth() < 2 * default_width or ndr_layer.getSpacing() < 2 * default_space:
                checked_layers[lname] = (f"{name}: rule {rule.getName()} on {lname} is {ndr_layer.getWidth() / scale:g} um wide "
                                         f"at {ndr_layer.getSpacing() / scale:g} um, the layer's default {default_width / scale:g} "
                                         f"at {default_space / scale:g}")
            else:
                checked_layers[lname] = ""
            if checked_layers[lname]:
                problems.append(checked_layers[lname])
        for start, end in zip(points, points[1:]):
            if start == end:
                continue
            judged += 1
            if layer_rule is None or layer_rule.getLayer().getName() != lname:
                narrow.append((lname, start, end))

    # Default-width pieces joined end to end form one taper
    parent = {}

    def root(point):
        while parent.setdefault(point, point) != point:
            point = parent[point]
        return point

    for _, start, end in narrow:
        parent[root(start)] = root(end)
    groups = {}
    for piece in narrow:
        groups.setdefault(root(piece[1]), []).append(piece)
    reach = PIN_REACH_UM * scale
    grown = [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for box in pins]
    tapers = 0
    for pieces in groups.values():
        outside = sum(length_outside(start, end, grown) for _, start, end in pieces)
        at_pin = any(outside_length < abs(end[0] - start[0]) + abs(end[1] - start[1])
                     for _, start, end in pieces for outside_length in [length_outside(start, end, grown)])
        if at_pin and outside <= TAPER_UM * scale:
            tapers += 1
            continue
        lname, (x0, y0), _ = pieces[0]
        problems.append(f"{name}: {outside / scale:.2f} um beyond the pins at the default width on "
                        f"{', '.join(sorted({p[0] for p in pieces}))} from ({x0 / scale:.2f}, {y0 / scale:.2f})"
                        f"{'' if at_pin else ', away from any pin'}")
    if judged == 0:
        problems.append(f"{name} has no wire segment")
    return problems, judged - len(narrow), tapers, patches


def main():
    parser = argparse.ArgumentParser(description="clock trunks at double width and spacing")
    parser.add_argument("database", nargs="?", default="build/flow/results/ihp-sg13g2/ths_chip/base/6_final.odb")
    parser.add_argument("--clock", action="append", help="NAME=INST/PIN or NAME=PORT where the trunk starts")
    parser.add_argument("--lef", action="append", help="LEFs for a DEF input (default: the kit's technology and cells)")
    args = parser.parse_args()
    clocks = args.clock or CLOCKS
    lefs = args.lef or [os.path.join(PLATFORM, "sg13g2_tech.lef"), os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
                        os.path.join(PLATFORM, "sg13g2_io.lef")]

    passed = True
    try:
        database = load(args.database, lefs)
        block = database.getChip().getBlock()
        scale = block.getDbUnitsPerMicron()
        for entry in clocks:
            clock, _, start = entry.partition("=")
            if not start:
                raise CheckError(f"--clock {entry}: expected NAME=INST/PIN")
            try:
                trunk = trace(block, start)
            except CheckError as error:
                print(f"FAIL {clock}: {error}")
                passed = False
                continue
            problems = []
            judged = tapers = patches = 0
            for net in trunk:
                found, count, taper_count, patch_count = check_net(block, net, scale)
                problems += found
                judged += count
                tapers += taper_count
                patches += patch_count
            names = " > ".join(net.getName() for net in trunk)
            if problems:
                passed = False
                for problem in problems:
                    print(f"FAIL {clock}: {problem}")
            else:
                print(f"PASS {clock}: {len(trunk)} trunk nets ({names}), {judged} wire segments on a 2W2S rule, "
                      f"{tapers} pin tapers (at most {TAPER_UM:g} um beyond the pins), {patches} patches")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        passed = False
    print("PASS trunks" if passed else "FAIL trunks")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
