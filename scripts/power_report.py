#!/usr/bin/env python3
# Supply reports for the hand-off: python3 scripts/power_report.py --run RUN --label LABEL --out DIR [--config CONFIG] [--odb DB | --def DEF] [--lef TECH_LEF] [--nets VDD VSS]
"""One report per supply rail: the workload's power, the static drop and the EM margin.

Everything comes from one sign-off run: its power and ir checks (report.json,
power/, activity/, ir/NET.*) and the layout it exported (layout/final.odb).
The current density is measured as scripts/check_em.py measures it, here kept
for each part of the grid. The rail's report is em_ir_NET.rst with a drop map
em_ir_NET.png beside it. A missing or unreadable input stops the script
before anything is written.
"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import textwrap
import tomllib
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_em  # noqa: E402

# The specification's EM bar is 70 % of the derated limit, which is half the LEF value
DERATING = 0.5
EM_BAR = check_em.BAR / DERATING

# The drop limit in the configuration holds at the workload's power; the
# specification's own figure is 2 % at 1.25 times that power.
PEAK_SCALE = 1.25

WORKLOADS = {"test=fill_start": " (all eight streams and the calorimeter at full rate)"}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PARTS = ["mesh and rails", "SRAM straps", "core ring", "pad entries"]
ESTIMATED_PARTS = {"SRAM straps"}
MAP_UM_PER_PIXEL = 8.0
TIE_VOLTS = 5e-7


class ReportError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing input {path}")
    return path


def read_text(path):
    with open(need_file(path), errors="replace") as stream:
        return stream.read()


# Configuration: workload, drop limit and memories, includes followed
def read_config(path):
    merged = {"power": {}, "limits": {}, "macro": []}
    pending = [path]
    while pending:
        current = pending.pop()
        try:
            with open(need_file(current), "rb") as stream:
                table = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise ReportError(f"{current}: {error}")
        includes = table.get("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
        merged["power"].update(table.get("power", {}))
        if "workload" in table.get("power", {}):
            merged["workload_file"] = current
        merged["limits"].update(table.get("limits", {}))
        merged["macro"].extend(entry["name"] for entry in table.get("macro", []))
        merged.setdefault("vars", {}).update(table.get("vars", {}))
        if "odb" in table.get("files", {}):
            merged["odb"] = table["files"]["odb"]
    # files.odb may name entries of [vars], as sign-off expands them
    if "odb" in merged:
        for name, value in sorted(merged["vars"].items(), key=lambda item: -len(item[0])):
            merged["odb"] = merged["odb"].replace("$" + name, str(value))
        if "$" in merged["odb"]:
            raise ReportError(f"{path}: files.odb {merged['odb']} names a variable that [vars] does not give")
    if "workload" not in merged["power"]:
        raise ReportError(f"{path}: no [power] workload in the configuration or its includes")
    if "ir_drop_pct" not in merged["limits"]:
        raise ReportError(f"{path}: no [limits] ir_drop_pct in the configuration or its includes")
    if not merged["macro"]:
        raise ReportError(f"{path}: no [[macro]] entry")
    return merged


def check_items(report, name, path):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict) or "items" not in check:
        raise ReportError(f"{path}: the run has no {name} check")
    return {item["name"]: item for item in check["items"]}, check.get("notes", []), check.get("figures", {})


def figure(figures, name, path):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path}: no figure {name}")
    return float(value)


# Sign-off's power check and the workload that gave it
def read_power(run, config):
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}")
    items, notes, figures = check_items(report, "power", path)
    total = items.get("total")
    if total is None or total.get("status") != "pass":
        raise ReportError(f"{path}: the power check has no passed item 'total'")
    match = re.fullmatch(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total["text"])
    if not match:
        raise ReportError(f"{path}: unreadable power item '{total['text']}'")
    workload = match.group(2)
    if workload != config["power"]["workload"]:
        raise ReportError(f"{path}: the power ran on {workload}, the configuration names {config['power']['workload']}")
    annotated = items.get("annotated")
    if annotated is None or annotated.get("status") != "pass":
        raise ReportError(f"{path}: the power check has no passed item 'annotated'")
    coverage = re.fullmatch(r"([0-9.]+) % \(at least [0-9.]+\), of (\d+) pins", annotated["text"])
    if not coverage:
        raise ReportError(f"{path}: unreadable power item '{annotated['text']}'")

    power = {"workload": workload, "mode": match.group(3), "corner": match.group(4),
             "annotated_pct": float(coverage.group(1)), "pins": int(coverage.group(2)), "notes": notes,
             "report": report}
    for name in ("power_mw", "clock_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "macro_power_mw", "pad_power_mw", "workload_ns"):
        power[name] = figure(figures, name, path)

    # The bench run behind the activity file
    command = read_text(os.path.join(run, "activity", "run.log.cmd"))
    log = read_text(os.path.join(run, "activity", "run.log"))
    if "=" not in workload or f"+{workload}" not in command.split():
        raise ReportError(f"{run}/activity/run.log.cmd: the bench was not run with +{workload}")
    if not re.search(r"^BENCH PASS$", log, re.MULTILINE):
        raise ReportError(f"{run}/activity/run.log: the workload's bench run has no BENCH PASS line")
    power["window"] = None
    bounds = [config["power"].get(key) for key in ("from_ns", "to_ns")]
    if any(bound is not None for bound in bounds):
        window = []
        for key, bound in zip(("from_ns", "to_ns"), bounds):
            if bound is None:
                raise ReportError(f"{config['workload_file']}: [power] has {'to_ns' if key == 'from_ns' else 'from_ns'} without {key}")
            if isinstance(bound, str):
                printed = re.findall(rf"^FIGURE {re.escape(bound)} ([0-9]+(?:\.[0-9]+)?)$", log, re.MULTILINE)
                if len(printed) != 1:
                    raise ReportError(f"{run}/activity/run.log: {len(printed)} lines FIGURE {bound}, one expected")
                window.append((bound, float(printed[0])))
            else:
                window.append((None, float(bound)))
        if not window[0][1] < window[1][1]:
            raise ReportError(f"{run}/activity/run.log: the power window ends at {window[1][1]} ns, before its start at {window[0][1]} ns")
        power["window"] = window
    power["clocks"] = re.findall(r"^SIGNOFF clock (\S+) ([0-9.]+) ", log, re.MULTILINE)
    if not power["clocks"]:
        raise ReportError(f"{run}/activity/run.log: no SIGNOFF clock line")

    script = read_text(os.path.join(run, "power", "power.tcl"))
    activity = re.search(r'^set ::so::annotate "([^"]+)"$', script, re.MULTILINE)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.MULTILINE)
    if not activity or not libraries:
        raise ReportError(f"{run}/power/power.tcl: no activity file or Liberty list")
    power["activity"] = need_file(activity.group(1))
    power["activity_sha"] = hashlib.sha256(open(power["activity"], "rb").read()).hexdigest()

    # Memory power and the Liberty it came from
    power["macro_libraries"] = []
    for library in re.findall(r'"([^"]+)"', libraries.group(1)):
        name = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", read_text(library), re.MULTILINE)
        if name is None:
            raise ReportError(f"{library}: no library name")
        if any(name.group(1).startswith(macro) for macro in config["macro"]):
            power["macro_libraries"].append(name.group(1))
    if not power["macro_libraries"]:
        raise ReportError(f"{run}/power/power.tcl: no Liberty of a configured memory")
    table = os.path.join(run, "power", "instances.tsv")
    memories = 0
    with open(need_file(table), newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{table}: unexpected header")
        for row in reader:
            if len(row) != 6:
                raise ReportError(f"{table}:{reader.line_num}: {len(row)} fields, 6 expected")
            if row[1] in config["macro"]:
                memories += 1
    if memories == 0:
        raise ReportError(f"{table}: no instance of a configured memory")
    power["memories"] = memories
    return power


def parse_log_value(text, label, path):
    match = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)", text, re.MULTILINE)
    if not match:
        raise ReportError(f"{path}: no '{label}' line")
    return float(match.group(1))


# Sign-off's ir check on one net: its solution and the worst point
def read_ir(run, net_name, kind, power, config):
    path = os.path.join(run, "report.json")
    items, notes, _ = check_items(power["report"], "ir", path)
    item = items.get(f"drop/{net_name}")
    if item is None:
        raise ReportError(f"{path}: the ir check has no item drop/{net_name}")
    match = re.fullmatch(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                         item["text"])
    if not match:
        raise ReportError(f"{path}: unreadable ir item '{item['text']}'")
    ir = {"status": item["status"], "limit_pct": float(match.group(2)), "signoff_mv": float(match.group(3)),
          "signoff_instance": match.group(4), "notes": notes}
    if abs(ir["limit_pct"] - config["limits"]["ir_drop_pct"]) > 1e-9:
        raise ReportError(f"{path}: the ir check ran against {ir['limit_pct']} %, the configuration gives "
                          f"{config['limits']['ir_drop_pct']} %")

    script_path = os.path.join(run, "ir", f"{net_name}.tcl")
    script = read_text(script_path)
    volts = re.search(r'^set ::so::volts "([0-9.]+)"$', script, re.MULTILINE)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.MULTILINE)
    sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', script)
    if not volts or not watts or not sources:
        raise ReportError(f"{script_path}: no supply voltage, instance power or sources")
    ir["volts"] = float(volts.group(1))
    ir["sources"] = sources
    values = re.findall(r'"((?:[^"\\]|\\.)*)" "([-+0-9.eE]+)"', watts.group(1))
    if not values:
        raise ReportError(f"{script_path}: unreadable instance power list")
    ir["drawing"] = {name.replace("\\", "") for name, _ in values}
    ir["watts"] = sum(float(value) for _, value in values)

    log_path = os.path.join(run, "ir", f"{net_name}.log")
    log = read_text(log_path)
    if "SCRIPT FINISHED" not in log:
        raise ReportError(f"{log_path}: the solver did not finish")
    log_watts = parse_log_value(log, "Total power", log_path)
    ir["average_v"] = parse_log_value(log, "Average IR drop", log_path)
    log_worst = parse_log_value(log, "Worstcase IR drop", log_path)
    if abs(log_watts - ir["watts"]) > 0.01 * log_watts:
        raise ReportError(f"{log_path}: total power {log_watts} W, but the instance list sums to {ir['watts']:.4g} W")

    # Voltage of every pin the solver saw
    voltage_path = os.path.join(run, "ir", f"{net_name}.voltage.csv")
    nodes = []
    with open(need_file(voltage_path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise ReportError(f"{voltage_path}: unexpected header {header}")
        for row in reader:
            where = f"{voltage_path}:{reader.line_num}"
            if len(row) != 6:
                raise ReportError(f"{where}: {len(row)} fields, 6 expected")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ReportError(f"{where}: unreadable number in {row}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise ReportError(f"{where}: bad value in {row}")
            drop = ir["volts"] - volt if kind == "POWER" else volt
            nodes.append((row[0].replace("\\", ""), row[2], x, y, drop))
    if not nodes:
        raise ReportError(f"{voltage_path}: no rows")
    ir["nodes"] = nodes

    # Worst point: on a tie, the pin that sign-off names, else the first cell that draws power
    worst_drop = max(node[4] for node in nodes)
    tied = [node for node in nodes if node[4] >= worst_drop - TIE_VOLTS]
    chosen = [node for node in tied if node[0] == ir["signoff_instance"]] or \
             [node for node in tied if node[0] in ir["drawing"]] or tied
    ir["worst"] = chosen[0]
    ir["tied"] = len(tied)
    ir["drop_v"] = worst_drop
    if abs(worst_drop - log_worst) > max(0.005 * log_worst, 2e-6):
        raise ReportError(f"{voltage_path}: worst drop {worst_drop * 1e3:.3f} mV, the solver's log says {log_worst * 1e3:.3f} mV")
    if abs(worst_drop * 1e3 - ir["signoff_mv"]) > 0.006:
        raise ReportError(f"{voltage_path}: worst drop {worst_drop * 1e3:.3f} mV, sign-off's item says {ir['signoff_mv']} mV")
    return ir


class GridParts:
    """The part of a supply net's grid at a point.

    Pad entries are the net's shapes and pins that leave the box of the core
    ring, with the vias on them. The core ring takes the net's ring shapes and
    whatever lies under them, so the via stacks that join the rails to the
    ring count as ring. Below the ring layers, metal and vias over a macro
    belong to the macro's straps.
    """

    def __init__(self, block, net, order, cuts):
        scale = block.getDbUnitsPerMicron()

        def um(box):
            return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)

        self.order = order
        self.vias = {}
        self.macros = [um(inst.getBBox()) for inst in block.getInsts()
                       if inst.getMaster().isBlock() and inst.isPlaced()]

        shapes = []
        via_shapes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    shapes.append((box.getTechLayer().getName(), um(box), box.getWireShapeType()))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                layers_of_via = {}
                for shape in via.getBoxes():
                    name = shape.getTechLayer().getName()
                    rect = ((x + shape.xMin()) / scale, (y + shape.yMin()) / scale,
                            (x + shape.xMax()) / scale, (y + shape.yMax()) / scale)
                    old = layers_of_via.get(name, rect)
                    layers_of_via[name] = (min(old[0], rect[0]), min(old[1], rect[1]),
                                           max(old[2], rect[2]), max(old[3], rect[3]))
                via_shapes.append((layers_of_via, box.getWireShapeType()))

        # The ring of every rail together: the mesh of an inner rail runs out to the outer rail's ring
        ring = [shape for shape in shapes if shape[2] == "RING"]
        self.ring_layers = sorted({shape[0] for shape in ring}, key=order.index)
        rings = [um(box) for other in block.getNets() if other.getSigType() in ("POWER", "GROUND")
                 for wire in other.getSWires() for box in wire.getWires()
                 if not box.isVia() and box.getWireShapeType() == "RING"]
        if ring:
            ring_box = (min(r[0] for r in rings), min(r[1] for r in rings), max(r[2] for r in rings), max(r[3] for r in rings))
            self.lowest_ring = order.index(self.ring_layers[0])
        else:
            ring_box = None
            self.lowest_ring = len(order)

        self.ring = [rect for _, rect, _ in ring]
        self.pads = {}
        pins = [(box.getTechLayer().getName(), um(box), "PIN") for bterm in net.getBTerms()
                for pin in bterm.getBPins() for box in pin.getBoxes()]
        for layer, rect, kind in shapes + pins:
            if kind != "RING" and ring_box and not inside(rect, ring_box):
                self.pads.setdefault(layer, []).append(rect)

        for layers_of_via, kind in via_shapes:
            cut = [name for name in layers_of_via if name in cuts]
            if len(cut) != 1:
                raise ReportError(f"a via of {net.getName()} has cuts on {sorted(cut)}")
            box = layers_of_via[cut[0]]
            if any(overlaps(layers_of_via[layer], rect) for layer in layers_of_via for rect in self.pads.get(layer, ())):
                part = "pad entries"
            elif kind == "RING" or any(overlaps(box, rect) for rect in self.ring):
                part = "core ring"
            else:
                part = self.below_ring(cut[0], box)
            self.vias[(cut[0], *centre(box))] = part

    def below_ring(self, layer, rect):
        if self.order.index(layer) < self.lowest_ring and any(overlaps(rect, macro) for macro in self.macros):
            return "SRAM straps"
        return "mesh and rails"

    def __call__(self, layer, x, y):
        point = (x, y, x, y)
        if (layer, *centre(point)) in self.vias:
            return self.vias[(layer, *centre(point))]
        if any(inside(point, rect) for rect in self.pads.get(layer, ())):
            return "pad entries"
        if any(inside(point, rect) for rect in self.ring):
            return "core ring"
        return self.below_ring(layer, point)


def centre(box):
    return round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)


def inside(inner, outer):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Current density by layer and part, as scripts/check_em.py measures it
def measure_em(run, net_name, block, layers, order):
    path = os.path.join(run, "ir", f"{net_name}.current.csv")
    need_file(path)
    net = block.findNet(net_name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        raise ReportError(f"the layout has no supply net {net_name}")
    cuts = {name for name, (kind, _, _) in layers.items() if kind == "CUT"}
    parts = GridParts(block, net, order, cuts)
    try:
        count, worst, in_pins, unresolved = check_em.measure_net(net_name, path, block, layers, order, parts)
    except check_em.CheckError as error:
        raise ReportError(str(error))
    if unresolved:
        missed = ", ".join(f"{layer} {number}" for layer, number in unresolved.items())
        raise ReportError(f"{path}: rows match no metal or via of the layout ({missed}), so the layout is not the one solved")

    # Every layer between the grid's lowest and highest must carry current
    used = [layer for layer, _ in worst]
    expected = order[min(order.index(layer) for layer in used):max(order.index(layer) for layer in used) + 1]
    empty = [layer for layer in expected if layer not in used]
    if empty:
        raise ReportError(f"{path}: no grid current on {', '.join(empty)}")
    pin_parts = {layer: parts(layer, item["x"], item["y"]) for layer, (_, item) in in_pins.items()}
    return {"rows": count, "worst": worst, "in_pins": in_pins, "pin_parts": pin_parts, "layers": expected,
            "macros": parts.macros}


# Drop map as a palette PNG, with no library beyond zlib
VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
SHADES = 240
BACKGROUND = SHADES
OUTLINE = SHADES + 1


def shade(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(VIRIDIS) - 1)
    low = min(int(position), len(VIRIDIS) - 2)
    mix = position - low
    return tuple(round(a + (b - a) * mix) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1]))


def drop_map(path, nodes, die, macros, top_v):
    width = max(1, math.ceil((die[2] - die[0]) / MAP_UM_PER_PIXEL))
    height = max(1, math.ceil((die[3] - die[1]) / MAP_UM_PER_PIXEL))
    worst = {}
    for _, _, x, y, drop in nodes:
        column = min(width - 1, max(0, int((x - die[0]) / MAP_UM_PER_PIXEL)))
        row = min(height - 1, max(0, int((die[3] - y) / MAP_UM_PER_PIXEL)))
        if drop > worst.get((row, column), -1.0):
            worst[(row, column)] = drop
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for (row, column), drop in worst.items():
        pixels[row][column] = round(drop / top_v * (SHADES - 1)) if top_v > 0 else 0
    for macro in macros:
        left = max(0, int((macro[0] - die[0]) / MAP_UM_PER_PIXEL))
        right = min(width - 1, int((macro[2] - die[0]) / MAP_UM_PER_PIXEL))
        top = max(0, int((die[3] - macro[3]) / MAP_UM_PER_PIXEL))
        bottom = min(height - 1, int((die[3] - macro[1]) / MAP_UM_PER_PIXEL))
        for column in range(left, right + 1):
            pixels[top][column] = pixels[bottom][column] = OUTLINE
        for row in range(top, bottom + 1):
            pixels[row][left] = pixels[row][right] = OUTLINE

    palette = b"".join(bytes(shade(index / (SHADES - 1))) for index in range(SHADES))
    palette += bytes((225, 225, 225)) + bytes((0, 0, 0))
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(chunk(b"PLTE", palette))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))
    return width, height


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def location(item):
    return f"({item['x']:.2f}, {item['y']:.2f})"


def load_text(item):
    if item["kind"] == "via":
        return f"{item['per_cut']:.3g} mA a cut, {item['cuts']} cuts"
    return f"{item['density']:.3g} mA/um in {item['width']:.3g} um"


def paragraph(*sentences):
    return textwrap.fill(" ".join(sentences), width=96, break_long_words=False, break_on_hyphens=False)


def project_path(path):
    """A path as the project writes it: build/ rather than where the link points."""
    build = os.path.realpath("build") + os.sep
    if path.startswith(build):
        return os.path.join("build", path[len(build):])
    root = os.getcwd() + os.sep
    return path[len(root):] if path.startswith(root) else path


def write_rst(net_name, label, run, database, config, power, ir, em, layers, png_name, png_size):
    volts = ir["volts"]
    drop_mv = ir["drop_v"] * 1e3
    drop_pct = 100 * ir["drop_v"] / volts
    limit_pct = ir["limit_pct"]
    peak_limit = limit_pct * PEAK_SCALE
    solved_mw = ir["watts"] * 1e3
    instance, layer, x, y, _ = ir["worst"]
    clocks = ", ".join(f"{name} at {float(period):g} ns" for name, period in power["clocks"])
    source_layers = ", ".join(sorted({source[0] for source in ir["sources"]}))
    window_text = ""
    run_length = f"{power['workload_ns'] / 1e3:.1f} us " if not power["window"] else ""
    if power["window"]:
        (start_name, start), (end_name, end) = power["window"]
        named = " and ".join(f"``{name}``" for name in (start_name, end_name) if name)
        window_text = (f" Power, drop and grid currents are taken over its full-rate frames only, from"
                       f" {start / 1e3:.3f} us to {end / 1e3:.3f} us ({(end - start) / 1e3:.3f} us)"
                       + (f", the times that the run prints as {named}" if named else "") + ".")
    title = f"{net_name}: static drop and electromigration, run {label}"
    lines = [
        f".. Generated by scripts/power_report.py from the sign-off run in {run}; do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        paragraph(
            f"{net_name} is fed only from its core supply pads. Sign-off's ir check solves it as a static",
            f"resistive network at {volts:g} V, with an ideal source on each of its {len(ir['sources'])} pads",
            f"({source_layers}) and the current of every cell and memory drawn at its supply pins.",
            f"The figures below come from run {label}, sign-off folder ``{run}``, which read",
            f"``{database[0]}`` (sha256 {database[1][:16]})."),
        "",
        "Workload and power",
        "------------------",
        "",
        paragraph(
            f"The power is sign-off's power check on the final netlist with extracted parasitics, in mode",
            f"``{power['mode']}`` at the ``{power['corner']}`` corner. Its activity comes from the workload",
            f"``{power['workload']}``, as ``[power] workload`` in ``{config['workload_file']}`` names it:",
            f"the testbench run ``+{power['workload']}``{WORKLOADS.get(power['workload'], '')} on the final",
            f"netlist, {run_length}with {clocks}, which passed.{window_text} The activity file is",
            f"``{project_path(power['activity'])}`` (sha256 {power['activity_sha'][:16]}), and it gave the",
            f"activity of {power['annotated_pct']:g} % of the {power['pins']:,} pins."),
        "",
        simple_table(["Part", "Power (mW)"], [
            ["total at the workload", f"{power['power_mw']:.2f}"],
            ["internal", f"{power['internal_power_mw']:.2f}"],
            ["switching", f"{power['switching_power_mw']:.2f}"],
            ["leakage", f"{power['leakage_power_mw']:.3f}"],
            ["of the total: clock network", f"{power['clock_power_mw']:.2f}"],
            [f"of the total: memories ({power['memories']}), estimate", f"{power['macro_power_mw']:.3f}"],
            ["of the total: pad cells, left out of the drop", f"{power['pad_power_mw']:.2f}"],
            [f"drawn from {net_name} in the drop solution", f"{solved_mw:.2f}"],
        ]),
        "",
        "Static drop",
        "-----------",
        "",
        paragraph(
            f"The worst point is the {net_name} pin of ``{instance}`` on {layer} at ({x:.2f}, {y:.2f}) um",
            (f"({ir['tied']} pins lie within 0.5 uV of it)." if ir["tied"] > 1 else "."),
            f"The mean drop over all pins is {ir['average_v'] * 1e3:.2f} mV."),
        "",
        simple_table(["Power", "Worst drop (mV)", "Of the supply", "Limit"], [
            [f"workload, {solved_mw:.2f} mW", f"{drop_mv:.2f}", f"{drop_pct:.3f} %",
             f"{limit_pct:g} % ({limit_pct / 100 * volts * 1e3:.1f} mV)"],
            [f"{PEAK_SCALE:g} times, {solved_mw * PEAK_SCALE:.2f} mW", f"{drop_mv * PEAK_SCALE:.2f}",
             f"{drop_pct * PEAK_SCALE:.3f} %", f"{peak_limit:g} % ({peak_limit / 100 * volts * 1e3:.1f} mV)"],
        ]),
        "",
        paragraph(
            f"The solver ran at the workload's power only, so the second row is a linear scaling of its",
            f"static solution: with every current {PEAK_SCALE:g} times larger and ideal sources, every drop",
            f"grows by the same factor. Sign-off's own item reads {ir['signoff_mv']:.2f} mV ({ir['status']})."),
        "",
        f".. figure:: {png_name}",
        "",
        textwrap.indent(paragraph(
            f"Worst drop in each {MAP_UM_PER_PIXEL:g} um square of the die ({png_size[0]} by {png_size[1]}",
            f"pixels), from 0 mV (dark blue) to {drop_mv:.2f} mV (yellow). Grey squares hold no supply pin,",
            f"and the memories are outlined."), "   "),
        "",
        "Electromigration",
        "----------------",
        "",
        paragraph(
            f"The derated limit is half the technology LEF's DCCURRENTDENSITY, and every grid segment and",
            f"via must stay below {100 * EM_BAR:.0f} % of it at the workload's current. Segment widths come",
            f"from the layout and a via's current is shared by its cuts, as in ``scripts/check_em.py``. The",
            f"{em['rows']} resistor currents are the ir check's (``{run}/ir/{net_name}.current.csv``)."),
        "",
    ]

    rows = []
    worst_ratio = 0.0
    worst_name = ""
    estimated = False
    for name in em["layers"]:
        limit = layers[name][1]
        unit = "mA a cut" if layers[name][0] == "CUT" else "mA/um"
        for part in PARTS:
            if (name, part) not in em["worst"]:
                continue
            ratio, item = em["worst"][(name, part)]
            derated = ratio / DERATING
            mark = ", estimate" if part in ESTIMATED_PARTS else ""
            estimated |= bool(mark)
            if derated > worst_ratio:
                worst_ratio, worst_name = derated, f"{name} ({part})"
            rows.append([name, part, load_text(item), location(item), f"{limit * DERATING:g} {unit}",
                         f"{100 * derated:.1f} %{mark}"])
    verdict = "below" if worst_ratio < EM_BAR else "above"
    lines += [
        simple_table(["Layer", "Part", "Worst", "At (um)", "Derated limit", "Of derated limit"], rows),
        "",
        paragraph(f"The worst is {100 * worst_ratio:.1f} % of the derated limit, on {worst_name}, {verdict}",
                  f"the {100 * EM_BAR:.0f} % bar."),
        "",
    ]

    pins = [(name, em["in_pins"][name]) for name in em["layers"] if name in em["in_pins"]]
    if pins:
        lines += ["Metal inside cell and macro pins is the library's own and is not judged. Its worst points are:", ""]
        for name, (ratio, item) in pins:
            mark = ", estimate" if em["pin_parts"][name] in ESTIMATED_PARTS else ""
            estimated |= bool(mark)
            lines.append(f"* {name}: {load_text(item)} at {location(item)} um, {100 * ratio / DERATING:.1f} % of the "
                         f"derated limit{mark}")
        lines.append("")

    marked = "the EM figures marked estimate" if estimated else "no EM figure here"
    lines += [
        "Estimates",
        "---------",
        "",
        paragraph(
            f"The memories' power ({power['macro_power_mw']:.3f} mW,",
            f"{100 * power['macro_power_mw'] / power['power_mw']:.2f} % of the total) comes from the kit's",
            f"SRAM Liberty at the power check's only corner ({', '.join(sorted(set(power['macro_libraries'])))}),",
            f"and the solver feeds each memory over the supply pins of its LEF abstract. The memories' line",
            f"of the power table rests on that model, and so do {marked}."),
        "",
    ]
    notes = power["notes"] + ir["notes"]
    if notes:
        lines += [paragraph("Sign-off's notes on these checks:", "; ".join(notes) + "."), ""]
    summary = (f"{net_name}: drop {drop_mv:.2f} mV ({drop_pct:.3f} %, limit {limit_pct:g} %), {PEAK_SCALE:g} times "
               f"{drop_pct * PEAK_SCALE:.3f} % (limit {peak_limit:g} %), EM worst {100 * worst_ratio:.1f} % of the "
               f"derated limit on {worst_name} (bar {100 * EM_BAR:.0f} %)")
    return "\n".join(lines), summary


def main():
    parser = argparse.ArgumentParser(description="EM and IR report of each supply rail from a sign-off run")
    parser.add_argument("--run", required=True, help="sign-off run folder with power and ir results")
    parser.add_argument("--label", required=True, help="the run's name in runs/, e.g. 'r06 ECO'")
    parser.add_argument("--out", required=True, help="folder for em_ir_NET.rst and em_ir_NET.png")
    parser.add_argument("--config", default="signoff/ths_chip_eco4.toml")
    parser.add_argument("--odb", help="layout the currents were solved on (default RUN/layout/final.odb)")
    parser.add_argument("--def", dest="def_file", help="a DEF of that layout instead, read with the technology LEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        power = read_power(args.run, config)
        inputs = power["report"].get("inputs", {})
        databases = [name for name in inputs if name.endswith((".odb", ".def"))]
        # An ECO's run also reads its [frozen] start: the layout judged is files.odb
        if len(databases) > 1 and config.get("odb") in databases:
            databases = [config["odb"]]
        if len(databases) != 1:
            raise ReportError(f"{args.run}/report.json: {len(databases)} layouts among the run's inputs")
        database = (databases[0], inputs[databases[0]])
        layers, order = check_em.parse_lef(need_file(args.lef))
        block = check_em.load_block(args.run, args.odb, args.def_file, args.lef)
        die = block.getDieArea()
        scale = block.getDbUnitsPerMicron()
        die_um = (die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale)

        documents = []
        for net_name in args.nets:
            net = block.findNet(net_name)
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                raise ReportError(f"the layout has no supply net {net_name}")
            ir = read_ir(args.run, net_name, net.getSigType(), power, config)
            em = measure_em(args.run, net_name, block, layers, order)
            documents.append((net_name, ir, em))
    except (ReportError, check_em.CheckError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL the report stopped: {error!r}")
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    for net_name, ir, em in documents:
        png_name = f"em_ir_{net_name}.png"
        size = drop_map(os.path.join(args.out, png_name), ir["nodes"], die_um, em["macros"], ir["drop_v"])
        text, summary = write_rst(net_name, args.label, args.run, database, config, power, ir, em, layers,
                                  png_name, size)
        path = os.path.join(args.out, f"em_ir_{net_name}.rst")
        with open(path, "w") as stream:
            stream.write(text)
        print(f"{summary}; wrote {path}")


if __name__ == "__main__":
    main()
