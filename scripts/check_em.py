#!/usr/bin/env python3
# Supply EM margin: python3 scripts/check_em.py [--run build/signoff/ths_chip] [--odb DB | --def DEF] [--lef TECH_LEF] [--nets VDD VSS]
"""Every grid segment and via stays below 70 % of the derated limit, half the LEF's DCCURRENTDENSITY.

The currents are the sign-off run's own (ir/NET.current.csv, in amperes, one
row per resistor of the solver at the workload's power). The rows carry no
width or cut count, so both come from the layout the run read: a segment's
width is the narrowest cross-section of the net's metal along it, and a via
row's current goes to the nearest via of the net on that cut layer, shared by
its cuts. Segments that run inside cell or macro pins are the library's metal
and are only noted. The kit gives cut limits per cut.
"""

import argparse
import csv
import math
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

BAR = 0.35
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
METAL_BUCKET_UM = 5.0
VIA_BUCKET_UM = 20.0

# The solver moves a via's nodes by up to half its node pitch (10 um at most)
# when it merges nearby nodes, so a via row is matched to the nearest via
# within this distance.
VIA_SEARCH_UM = 12.0


class CheckError(Exception):
    pass


def parse_lef(path):
    """Layer name -> (type, DC limit or None, width); routing limits in mA/um, cut limits in mA a cut."""
    layers = {}
    order = []
    current = None
    kind = None
    limit = None
    width = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            if current is None:
                if words[0] == "LAYER" and len(words) == 2:
                    current, kind, limit, width = words[1], None, None, None
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == current:
                layers[current] = (kind, limit, width)
                order.append(current)
                current = None
                continue
            if words[0] == "TYPE":
                kind = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and width is None:
                width = float(words[1])
            elif words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CheckError(f"{path}:{number}: unsupported form of DCCURRENTDENSITY: {line}")
                try:
                    limit = float(words[2])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unreadable DCCURRENTDENSITY value: {line}")
    if current is not None:
        raise CheckError(f"{path}: layer {current} has no END")
    if not any(limit for _, limit, _ in layers.values()):
        raise CheckError(f"{path}: no DCCURRENTDENSITY value")
    return layers, order


def read_rows(path, routing_layers):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: unexpected header {header}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != 7:
                raise CheckError(f"{where}: {len(row)} fields, 7 expected")
            if row[0] not in routing_layers or row[3] not in routing_layers:
                raise CheckError(f"{where}: layer {row[0]} or {row[3]} is no routing layer of the LEF")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{where}: unreadable number in {row}")
            if not all(math.isfinite(value) for value in values) or values[4] < 0:
                raise CheckError(f"{where}: bad value in {row}")
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


class Index:
    """Rectangles in buckets, coordinates in um."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.items = []
        self.buckets = {}

    def add(self, box, payload=None):
        number = len(self.items)
        self.items.append((box, payload))
        for ix in range(math.floor(box[0] / self.bucket), math.floor(box[2] / self.bucket) + 1):
            for iy in range(math.floor(box[1] / self.bucket), math.floor(box[3] / self.bucket) + 1):
                self.buckets.setdefault((ix, iy), []).append(number)

    def near(self, xlo, ylo, xhi, yhi):
        seen = set()
        for ix in range(math.floor(xlo / self.bucket), math.floor(xhi / self.bucket) + 1):
            for iy in range(math.floor(ylo / self.bucket), math.floor(yhi / self.bucket) + 1):
                for number in self.buckets.get((ix, iy), ()):
                    if number not in seen:
                        seen.add(number)
                        yield self.items[number]

    def holds(self, x, y, grid_only=False):
        for number in self.buckets.get((math.floor(x / self.bucket), math.floor(y / self.bucket)), ()):
            box, grid = self.items[number]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3] and (grid or not grid_only):
                return True
        return False


def oriented(orient, x, y, width, height):
    # DEF orientations about the master's own box
    return {
        "R0": (x, y), "R90": (height - y, x), "R180": (width - x, height - y), "R270": (y, width - x),
        "MY": (width - x, y), "MX": (x, height - y), "MXR90": (y, x), "MYR90": (height - y, width - x),
    }[orient]


def collect(block, net, cut_layers):
    """Metal of the net per routing layer, and its vias per cut layer."""
    scale = block.getDbUnitsPerMicron()
    metal = {}
    vias = {}

    def add_metal(layer, xlo, ylo, xhi, yhi, grid=True):
        metal.setdefault(layer, Index(METAL_BUCKET_UM)).add((xlo / scale, ylo / scale, xhi / scale, yhi / scale), grid)

    if net.getWire() is not None:
        raise CheckError(f"{net.getName()} has signal wiring, which this check does not read")

    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                if box.getDirection() == odb.dbSBox.OCTILINEAR:
                    raise CheckError(f"{net.getName()} has a 45 degree wire, which this check does not read")
                add_metal(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = []
            for shape in via.getBoxes():
                name = shape.getTechLayer().getName()
                if name in cut_layers:
                    cuts.append((name, x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
                else:
                    add_metal(name, x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
            names = {cut[0] for cut in cuts}
            if len(names) != 1:
                raise CheckError(f"via {via.getName()} at ({x / scale}, {y / scale}) has cuts on {sorted(names)}")
            box_um = (min(c[1] for c in cuts) / scale, min(c[2] for c in cuts) / scale,
                      max(c[3] for c in cuts) / scale, max(c[4] for c in cuts) / scale)
            vias.setdefault(names.pop(), Index(VIA_BUCKET_UM)).add(box_um, [len(cuts), 0.0])

    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        bbox = inst.getBBox()
        orient = inst.getOrient()
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.isVia():
                    raise CheckError(f"{inst.getName()}/{iterm.getMTerm().getName()} has a via in its pin, which this check does not read")
                corners = [oriented(orient, shape.xMin(), shape.yMin(), master.getWidth(), master.getHeight()),
                           oriented(orient, shape.xMax(), shape.yMax(), master.getWidth(), master.getHeight())]
                xlo = bbox.xMin() + min(c[0] for c in corners)
                xhi = bbox.xMin() + max(c[0] for c in corners)
                ylo = bbox.yMin() + min(c[1] for c in corners)
                yhi = bbox.yMin() + max(c[1] for c in corners)
                add_metal(shape.getTechLayer().getName(), xlo, ylo, xhi, yhi, grid=False)

    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                add_metal(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    return metal, vias


def cross_section(index, x, y, along_x):
    """Width of the metal through (x, y), across the direction of the current."""
    position, start = (x, y) if along_x else (y, x)
    low = high = start
    while True:
        reach = (low - index.bucket, high + index.bucket)
        window = (x, reach[0], x, reach[1]) if along_x else (reach[0], y, reach[1], y)
        spans = []
        for box, _ in index.near(*window):
            across = (box[1], box[3]) if along_x else (box[0], box[2])
            lengthwise = (box[0], box[2]) if along_x else (box[1], box[3])
            if lengthwise[0] <= position <= lengthwise[1]:
                spans.append(across)
        spans.sort()
        merged = []
        for span in spans:
            if merged and span[0] <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], span[1])
            else:
                merged.append([span[0], span[1]])
        hit = [span for span in merged if span[0] <= start <= span[1]]
        if not hit:
            return None
        new_low, new_high = hit[0]
        if new_low >= reach[0] and new_high <= reach[1]:
            return new_high - new_low
        low, high = new_low, new_high


def segment_width(index, row):
    """Narrowest cross-section along the segment, and whether it lies on the grid's own wiring."""
    _, x0, y0, _, x1, y1, _ = row
    along_x = abs(x1 - x0) > abs(y1 - y0)
    widths = []
    grid = index.holds(x0, y0, True) and index.holds(x1, y1, True)
    for fraction in (0.25, 0.5, 0.75):
        x, y = x0 + fraction * (x1 - x0), y0 + fraction * (y1 - y0)
        width = cross_section(index, x, y, along_x)
        if width is None or width <= 0:
            return None, grid
        widths.append(width)
        grid = grid and index.holds(x, y, True)
    return min(widths), grid


def nearest_via(index, row):
    _, x0, y0, _, x1, y1, _ = row
    best = None
    best_distance = None
    window = (min(x0, x1) - VIA_SEARCH_UM, min(y0, y1) - VIA_SEARCH_UM,
              max(x0, x1) + VIA_SEARCH_UM, max(y0, y1) + VIA_SEARCH_UM)
    for box, record in index.near(*window):
        distance = 0.0
        for x, y in ((x0, y0), (x1, y1)):
            distance = max(distance, box[0] - x, x - box[2], box[1] - y, y - box[3])
        if distance <= VIA_SEARCH_UM and (best_distance is None or distance < best_distance):
            best, best_distance = (box, record), distance
    return best


def measure_net(net_name, path, block, layers, order, part_of=None):
    """Worst grid segment and via of each layer, from the run's current file.

    part_of(layer, x, y), if given, names the part of the grid at a point, and
    the worst is then kept for each layer and part. Returns the row count and
    dictionaries of the worst items (by layer and part), the worst items inside
    cell or macro pins (by layer) and the rows that match no metal or via.
    """
    routing = {name for name, (kind, _, _) in layers.items() if kind == "ROUTING"}
    cuts = {name for name, (kind, _, _) in layers.items() if kind == "CUT"}
    rows = read_rows(path, routing)
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        raise CheckError(f"the layout has no supply net {net_name}")
    metal, vias = collect(block, net, cuts)
    empty_metal = Index(METAL_BUCKET_UM)
    empty_vias = Index(VIA_BUCKET_UM)

    # Every node must lie on the net's metal, or the layout is not the one solved
    segments = {}
    unresolved = {}
    for row in rows:
        low, high = sorted((row[0], row[3]), key=order.index)
        if low == high:
            index = metal.get(low, empty_metal)
            if index.holds(row[1], row[2]) and index.holds(row[4], row[5]):
                segments.setdefault(low, []).append(row)
            else:
                unresolved[low] = unresolved.get(low, 0) + 1
            continue
        between = order[order.index(low) + 1:order.index(high)]
        if len(between) != 1 or between[0] not in cuts:
            raise CheckError(f"{path}: a row joins {low} and {high}, which no single cut layer separates")
        found = nearest_via(vias.get(between[0], empty_vias), row)
        if found is None:
            unresolved[between[0]] = unresolved.get(between[0], 0) + 1
            continue
        found[1][1] += row[6]

    # Segments, largest current first. A legal wire is never narrower than the
    # layer's minimum width, so the scan stops once that bound falls below the
    # worst ratio found.
    worst = {}
    in_pins = {}
    for layer, layer_rows in segments.items():
        _, limit, floor = layers[layer]
        if limit is None or not floor:
            raise CheckError(f"{layer} carries current and the LEF gives it no DC limit or width")
        layer_rows.sort(key=lambda row: row[6], reverse=True)
        for row in layer_rows:
            part = None if part_of is None else part_of(layer, (row[1] + row[4]) / 2, (row[2] + row[5]) / 2)
            key = (layer, part)
            if key in worst and row[6] * 1e3 / floor / limit <= worst[key][0]:
                if part_of is None:
                    break
                continue
            width, grid = segment_width(metal[layer], row)
            if width is None:
                unresolved[layer] = unresolved.get(layer, 0) + 1
                continue
            density = row[6] * 1e3 / width
            ratio = density / limit
            item = {"kind": "segment", "density": density, "width": width, "x": row[1], "y": row[2],
                    "current": row[6]}
            if not grid:
                # Cell and macro pins are the library's own metal
                if layer not in in_pins or ratio > in_pins[layer][0]:
                    in_pins[layer] = (ratio, item)
                continue
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, item)

    for cut, index in vias.items():
        limit = layers[cut][1]
        for box, (count, current) in index.items:
            if current == 0:
                continue
            if limit is None:
                raise CheckError(f"{cut} carries current and the LEF gives it no DC limit")
            per_cut = current * 1e3 / count
            ratio = per_cut / limit
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            key = (cut, None if part_of is None else part_of(cut, *centre))
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, {"kind": "via", "per_cut": per_cut, "cuts": count, "x": centre[0],
                                      "y": centre[1], "current": current})

    return len(rows), worst, in_pins, unresolved


def describe(item):
    if item["kind"] == "via":
        return f"{item['per_cut']:.4g} mA a cut over {item['cuts']} cuts at ({item['x']:.2f}, {item['y']:.2f})"
    return f"{item['density']:.4g} mA/um in {item['width']:.3g} um at ({item['x']:.2f}, {item['y']:.2f})"


def check_net(net_name, path, block, layers, order):
    cuts = {name for name, (kind, _, _) in layers.items() if kind == "CUT"}
    count, worst, in_pins, unresolved = measure_net(net_name, path, block, layers, order)
    failed = False
    for name in order:
        if name in unresolved:
            print(f"FAIL {net_name} {name}: {unresolved[name]} rows match no {'via' if name in cuts else 'metal'} of the layout")
            failed = True
        if (name, None) in worst:
            ratio, item = worst[(name, None)]
            verdict = "PASS" if ratio < BAR else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net_name} {name}: {describe(item)}, {100 * ratio:.2f} % of the LEF limit {layers[name][1]:g} "
                  f"(bar {100 * BAR:.0f} %, margin {100 * (BAR - ratio):.2f} points)")
        if name in in_pins and ((name, None) not in worst or in_pins[name][0] > worst[(name, None)][0]):
            ratio, item = in_pins[name]
            print(f"note: {net_name} {name}: inside cell or macro pins, not judged: {describe(item)}, {100 * ratio:.2f} % of the LEF limit")
    print(f"note: {net_name}: {count} rows from {path}")
    return not failed


def load_block(run, odb_path, def_file, lef):
    """The layout the currents were solved on: the run's database, another one, or a DEF."""
    database = odb.dbDatabase.create()
    if def_file:
        if not os.path.isfile(def_file):
            raise CheckError(f"no layout at {def_file}")
        odb.read_lef(database, lef)
        if odb.read_def(database.getTech(), def_file) is None:
            raise CheckError(f"{def_file} could not be read")
    else:
        odb_path = odb_path or os.path.join(run, "layout", "final.odb")
        if not os.path.isfile(odb_path):
            raise CheckError(f"no layout at {odb_path}")
        odb.read_db(database, odb_path)
    return database.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="supply EM margin against the technology LEF")
    parser.add_argument("--run", default="build/signoff/ths_chip", help="sign-off run folder")
    parser.add_argument("--odb", help="layout the currents were solved on (default RUN/layout/final.odb)")
    parser.add_argument("--def", dest="def_file", help="a DEF of that layout instead, read with the technology LEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    passed = True
    try:
        layers, order = parse_lef(args.lef)
        block = load_block(args.run, args.odb, args.def_file, args.lef)
        for net_name in args.nets:
            path = os.path.join(args.run, "ir", f"{net_name}.current.csv")
            if not os.path.isfile(path):
                print(f"FAIL {net_name}: no current file {path}")
                passed = False
                continue
            passed &= check_net(net_name, path, block, layers, order)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        passed = False
    except Exception as error:
        print(f"FAIL the check stopped: {error!r}")
        passed = False

    print("PASS em" if passed else "FAIL em")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
