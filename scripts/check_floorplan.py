#!/usr/bin/env python3
"""Holds the placed chip to its floorplan and scan plan (flow/floorplan.json, flow/config.mk).

Under plain python3 it starts itself again inside `openroad -python`.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_ODB = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/ths_chip/base/3_place.odb")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", nargs="?", default=DEFAULT_ODB, help="placed database")
    parser.add_argument("--plan", default=os.path.join(ROOT, "flow/floorplan.json"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    return parser.parse_args()


def inside_openroad():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


def config_value(path, name):
    pattern = re.compile(r"^\s*export\s+" + name + r"\s*\??=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line)
            if match:
                return match.group(1)
    return None


class Report:
    def __init__(self):
        self.misses = 0

    def line(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if not ok:
            self.misses += 1


def unescaped(name):
    return name.replace("\\", "")


def pin_side(inst):
    """Edge of the placed outline that holds the macro's signal pins."""
    box = inst.getBBox()
    distances = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distances["south"] += pin.yMin() - box.yMin()
        distances["north"] += box.yMax() - pin.yMax()
        distances["west"] += pin.xMin() - box.xMin()
        distances["east"] += box.xMax() - pin.xMax()
    return min(distances, key=distances.get)


def logic_share(inst, side):
    """Share of the macro's neighbours in front of its pin edge, of those in
    front of it or behind its back edge. Cells beside the macro count for
    neither, and nets of more than 16 pins (clocks, resets, test mode) are
    not its own logic."""
    box = inst.getBBox()
    front, back = {
        "north": (lambda b: b.yMin() >= box.yMax(), lambda b: b.yMax() <= box.yMin()),
        "south": (lambda b: b.yMax() <= box.yMin(), lambda b: b.yMin() >= box.yMax()),
        "east": (lambda b: b.xMin() >= box.xMax(), lambda b: b.xMax() <= box.xMin()),
        "west": (lambda b: b.xMax() <= box.xMin(), lambda b: b.xMin() >= box.xMax()),
    }[side]
    cells = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) > 16:
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getMaster().isCore():
                cells[cell.getName()] = cell.getBBox()
    ahead = sum(1 for b in cells.values() if front(b))
    behind = sum(1 for b in cells.values() if back(b))
    return ahead / (ahead + behind) if ahead + behind else 0.0


def core_gaps(box, core):
    gaps = {
        "west": box.xMin() - core.xMin(),
        "east": core.xMax() - box.xMax(),
        "south": box.yMin() - core.yMin(),
        "north": core.yMax() - box.yMax(),
    }
    return gaps


def check(args):
    import odb

    report = Report()
    with open(args.plan) as plan_file:
        plan = json.load(plan_file)

    database = odb.dbDatabase.create()
    database = odb.read_db(database, args.odb)
    if database is None or database.getChip() is None:
        report.line(False, "database", f"cannot read {args.odb}")
        return report
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    insts = block.getInsts()
    macros = {unescaped(i.getName()): i for i in insts if i.getMaster().isBlock()}
    cells = [i for i in insts if i.getMaster().isCore() and not i.getMaster().isFiller()]

    # Utilization: cells and macros over the core
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells)
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in macros.values())
    core_area = core.dx() * core.dy()
    utilization = (cell_area + macro_area) / core_area
    low = plan["utilization"]["min"]
    high = plan["utilization"]["max"]
    report.line(low <= utilization <= high, "utilization",
                f"{100 * utilization:.1f}% of the core (limits {100 * low:.0f} to {100 * high:.0f}%)")

    # Macros: planned block side, orientation, pins facing their logic, grid
    planned = {entry["instance"]: entry for entry in plan["macros"]}
    missing = sorted(set(planned) - set(macros))
    extra = sorted(set(macros) - set(planned))
    report.line(not missing and not extra, "macros",
                f"{len(macros)} placed, {len(planned)} planned"
                + (f", missing {missing}" if missing else "") + (f", unplanned {extra}" if extra else ""))
    site = block.getRows()[0].getSite()
    sides = {"west": {"west"}, "north": {"north"}, "east": {"east"}, "south_east": {"east", "south"}}
    # A block keeps its side when the outline of all its macros lies nearest
    # that side of the core (both sides for a corner)
    outlines = {}
    for name, entry in planned.items():
        inst = macros.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        edges = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        held = outlines.get(entry["block"], edges)
        outlines[entry["block"]] = (min(held[0], edges[0]), min(held[1], edges[1]),
                                    max(held[2], edges[2]), max(held[3], edges[3]))
    for name, entry in planned.items():
        inst = macros.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        gaps = core_gaps(odb.Rect(*outlines[entry["block"]]), core)
        wanted = sides[entry["block"]]
        side_ok = set(sorted(gaps, key=gaps.get)[:len(wanted)]) == wanted
        orient = inst.getOrient()
        pins = pin_side(inst)
        logic = logic_share(inst, entry["pins"])
        grid = int(round(0.005 * dbu))
        grid_ok = box.xMin() % grid == 0 and box.yMin() % grid == 0 and \
            (box.xMin() - core.xMin()) % site.getWidth() == 0 and \
            (box.yMin() - core.yMin()) % site.getHeight() == 0
        ok = side_ok and orient == entry["orient"] and pins == entry["pins"] and logic > 0.5 and grid_ok
        report.line(ok, "macro", f"{name}: {entry['block']} block {'kept' if side_ok else 'missed'}, "
                    f"{orient} (plan {entry['orient']}), pins face {pins} (plan {entry['pins']}), "
                    f"{100 * logic:.0f}% of its cells in front, {'on' if grid_ok else 'off'} grid")

    # Halos: no standard cell within the halo of a macro
    halo = int(plan["halo_um"] * dbu)
    intruders = []
    for name, inst in macros.items():
        box = inst.getBBox()
        for cell in cells:
            cell_box = cell.getBBox()
            if cell_box.xMax() > box.xMin() - halo and cell_box.xMin() < box.xMax() + halo and \
                    cell_box.yMax() > box.yMin() - halo and cell_box.yMin() < box.yMax() + halo:
                intruders.append(f"{unescaped(cell.getName())} near {name}")
    report.line(not intruders, "halos",
                f"{plan['halo_um']:.0f} um kept around {len(macros)} macros" if not intruders
                else f"{len(intruders)} cells inside halos, first {intruders[0]}")

    # Pads: on the planned side, in the planned order
    die = block.getDieArea()
    for side, names in plan["pads"].items():
        placed = []
        wrong = []
        for name in names:
            inst = block.findInst(name)
            if inst is None or not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
                wrong.append(f"{name} missing")
                continue
            box = inst.getBBox()
            on_side = {
                "west": box.xMax() <= core.xMin() and box.xMin() - die.xMin() < 400 * dbu,
                "east": box.xMin() >= core.xMax() and die.xMax() - box.xMax() < 400 * dbu,
                "south": box.yMax() <= core.yMin() and box.yMin() - die.yMin() < 400 * dbu,
                "north": box.yMin() >= core.yMax() and die.yMax() - box.yMax() < 400 * dbu,
            }[side]
            if not on_side:
                wrong.append(f"{name} off the {side} side")
            placed.append((box.yMin() if side in ("west", "east") else box.xMin(), name))
        in_order = [name for _, name in sorted(placed)] == [name for _, name in placed]
        report.line(not wrong and in_order, "pads",
                    f"{side}: {len(placed)} of {len(names)}"
                    + ("" if in_order else ", out of order") + (f", {wrong[0]}" if wrong else ""))

    # Signal routing layers: Metal1 to Metal5
    top = config_value(args.config, "MAX_ROUTING_LAYER")
    bottom = config_value(args.config, "MIN_ROUTING_LAYER")
    tech = database.getTech()
    db_top = block.getMaxRoutingLayer()
    db_bottom = block.getMinRoutingLayer()
    db_names = []
    for level in (db_bottom, db_top):
        layer = tech.findRoutingLayer(level) if level > 0 else None
        db_names.append(layer.getName() if layer else "unset")
    ok = top == "Metal5" and bottom in ROUTING_LAYERS and db_names[1] == top and db_names[0] in ROUTING_LAYERS
    report.line(ok, "layers", f"signals on {bottom} to {top} in the settings, "
                f"{db_names[0]} to {db_names[1]} in the database (required top Metal5)")

    # Scan: every flop is a scan flop, apart from the plan's exemptions
    exempt = [re.compile(pattern) for pattern in plan.get("scan_exempt", [])]
    flops = [i for i in cells if re.match(r"sg13g2_s?df", i.getMaster().getName())]
    scan = [i for i in flops if i.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [unescaped(i.getName()) for i in flops if not i.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [name for name in plain if not any(p.search(name) for p in exempt)]
    report.line(bool(scan) and not plain, "scan",
                f"{len(scan)} scan flops of {len(flops)} flops"
                + (f", {len(plain)} plain, first {plain[0]}" if plain else ""))

    # Clock gates with a test enable
    gates = [i for i in cells if i.getMaster().getName() == "sg13g2_slgcp_1"]
    report.line(len(gates) > 0, "clock gates", f"{len(gates)} sg13g2_slgcp_1")

    # Supplies: every supply pin of every instance on a net of its kind
    unconnected = []
    for inst in block.getInsts():
        for term in inst.getITerms():
            mterm = term.getMTerm()
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            if net is None or net.getSigType() != mterm.getSigType():
                unconnected.append(f"{unescaped(inst.getName())}/{mterm.getName()}")
    report.line(not unconnected, "supplies",
                f"{len(unconnected)} supply pins off their nets" + (f", first {unconnected[0]}" if unconnected else ""))
    return report


def main():
    args = arguments()
    if not inside_openroad():
        if not os.path.exists(args.odb):
            print(f"FAIL  database       {args.odb} does not exist")
            return 1
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   args.odb, "--plan", args.plan, "--config", args.config]
        try:
            return subprocess.run(command, timeout=600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL  openroad       {error}")
            return 1
    try:
        report = check(args)
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL  check          {type(error).__name__}: {error}")
        return 1
    print(f"{'FLOORPLAN PASS' if report.misses == 0 else f'FLOORPLAN FAIL ({report.misses} misses)'}")
    return 0 if report.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
