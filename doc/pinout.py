#!/usr/bin/env python3
"""Pinout table of doc/integration.rst, from the routed database, held to the pad plan."""

import argparse
import fnmatch
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DATABASE = os.path.join(ROOT, "build/flow_backend/results/ihp-sg13g2/ths_chip/base/6_final.odb")
START = ".. pinout start"
END = ".. pinout end"
PAD_COUNT = 93

# Positions count west and east from south to north, north and south from west to east
SIDES = ["west", "north", "east", "south"]

PLAN_CELLS = {
    "sg13g2_IOPadIn": ("signal input", None),
    "sg13g2_IOPadOut16mA": ("signal output", None),
    "sg13g2_IOPadVdd": ("core supply", "VDD"),
    "sg13g2_IOPadVss": ("core supply", "VSS"),
    "sg13g2_IOPadIOVdd": ("I/O supply", "IOVDD"),
    "sg13g2_IOPadIOVss": ("I/O supply", "IOVSS"),
}

SUPPLY_FUNCTIONS = {"VDD": "core supply", "VSS": "core supply", "IOVDD": "I/O supply", "IOVSS": "I/O supply"}
SIGNAL_FUNCTIONS = {"PAD_INPUT": "signal input", "PAD_OUTPUT": "signal output", "PAD_INOUT": "signal inout"}
INTERFACE_DIRECTIONS = {"in": "signal input", "out": "signal output"}
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6}


class PinoutError(Exception):
    pass


def table_rows(lines):
    """Cells of every row of an RST list-table, continuation lines joined."""
    rows = []
    for line in lines:
        if line.rstrip() == "   * -" or line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif (line.rstrip() == "     -" or line.startswith("     - ")) and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :") and not line.startswith(".. list-table") and rows:
            break
    return rows


def section(text, title, source):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n|\Z)", text, re.M | re.S)
    if not match:
        raise PinoutError(f"{source} has no section '{title}'")
    return match.group(1)


def expand(text):
    """Port names and patterns written in a document: ``a`` to ``b`` ranges, [msb:lsb] buses, ``x_`` prefixes, globs."""
    names = []
    for first, last in re.findall(r"``([^`]+)``(?:\s+to\s+``([^`]+)``)?", text):
        group = [first]
        if last:
            first_parts = re.split(r"(\d+)", first)
            last_parts = re.split(r"(\d+)", last)
            differ = [index for index, (a, b) in enumerate(zip(first_parts, last_parts)) if a != b]
            if len(first_parts) != len(last_parts) or len(differ) != 1 or differ[0] % 2 == 0:
                raise PinoutError(f"cannot expand ``{first}`` to ``{last}``")
            index = differ[0]
            low, high = int(first_parts[index]), int(last_parts[index])
            group = ["".join(first_parts[:index] + [str(number)] + first_parts[index + 1:]) for number in range(low, high + 1)]
        for name in group:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                names += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
            else:
                names.append(name)
    return names


def matches(pattern, name):
    if pattern.endswith("_"):
        return name.startswith(pattern)
    if "*" in pattern:
        return fnmatch.fnmatchcase(name, pattern)
    return name == pattern


# Plan: floorplan order, chip RTL, specification and interface tables

def read_rtl_pads(path):
    with open(path) as handle:
        text = handle.read()
    pads = {}
    for cell, instance, pins in re.findall(r"^\s*(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\((.*?)\);", text, re.M | re.S):
        if cell not in PLAN_CELLS:
            raise PinoutError(f"{instance} in {path} is a {cell}, which the pinout does not know")
        if instance in pads:
            raise PinoutError(f"{instance} appears twice in {path}")
        function, supply = PLAN_CELLS[cell]
        if supply:
            signal = supply
        else:
            pin = re.search(r"\.pad\(\s*([\w\[\]]+)\s*\)", pins)
            if not pin:
                raise PinoutError(f"{instance} in {path} has no pad pin connection")
            signal = pin.group(1)
        pads[instance] = (cell, signal, function)
    return pads


def read_spec_sides(path):
    """Pad count, supply pads and signal patterns of each side in the specification's pad table."""
    with open(path) as handle:
        text = section(handle.read(), "Pads", path)
    rows = {}
    side = None
    borders = 0
    for line in text.splitlines():
        if line.startswith("="):
            borders += 1
            continue
        if borders != 2 or not line.strip():
            continue
        if not line.startswith(" "):
            side = line.split()[0]
            count = line.split()[-1]
            if side not in SIDES or not count.isdigit():
                raise PinoutError(f"{path}, pad table: cannot read '{line.strip()}'")
            rows[side] = [int(count), line[len(side):line.rfind(count)]]
        elif side:
            rows[side][1] += " " + line.strip()
    if sorted(rows) != sorted(SIDES):
        raise PinoutError(f"{path}, pad table: sides {', '.join(sorted(rows))}")
    sides = {}
    for side, (count, pads) in rows.items():
        supplies = {name: 0 for name in SUPPLY_FUNCTIONS}
        for number, name in re.findall(r"\b(one|two|three|four|five|six)\s+(IOVDD|IOVSS|VDD|VSS)\b", pads):
            supplies[name] += NUMBERS[number]
        sides[side] = (count, supplies, expand(pads))
    return sides


def read_interface_ports(path):
    """Direction and pad cell of every port in the interface notes' port table."""
    with open(path) as handle:
        rows = table_rows(section(handle.read(), "Ports", path).splitlines())
    if not rows or rows[0][:3] != ["Port", "Dir", "Pad cell"]:
        raise PinoutError(f"{path}: the port table does not start with Port, Dir, Pad cell")
    ports = {}
    for row in rows[1:]:
        if len(row) < 3 or row[1] not in INTERFACE_DIRECTIONS:
            raise PinoutError(f"{path}, port table: cannot read the row of {row[0]}")
        cell = row[2].strip("`")
        for name in expand(row[0]):
            if name in ports:
                raise PinoutError(f"{path}, port table: {name} appears twice")
            ports[name] = (INTERFACE_DIRECTIONS[row[1]], cell)
    return ports


def plan_rows(args):
    """(side, position, instance, signal, cell, function) of every pad as planned, and the plan's own disagreements."""
    with open(args.plan) as handle:
        plan = json.load(handle).get("pads", {})
    rtl = read_rtl_pads(args.chip)
    spec = read_spec_sides(args.spec)
    ports = read_interface_ports(args.interface)
    problems = []
    rows = []
    placed = set()
    for side in SIDES:
        names = plan.get(side)
        if not names:
            raise PinoutError(f"{args.plan} has no pads on the {side} side")
        for position, instance in enumerate(names, start=1):
            if instance not in rtl:
                problems.append(f"{instance} ({side} {position} in {args.plan}) is not a pad of {args.chip}")
                continue
            if instance in placed:
                problems.append(f"{instance} is planned twice in {args.plan}")
            placed.add(instance)
            cell, signal, function = rtl[instance]
            rows.append((side, position, instance, signal, cell, function))

        count, supplies, patterns = spec[side]
        side_rows = [row for row in rows if row[0] == side]
        if len(names) != count:
            problems.append(f"{side} side: {len(names)} pads in {args.plan}, {count} in the specification's pad table")
        for supply, wanted in supplies.items():
            planned = sum(1 for row in side_rows if row[3] == supply)
            if planned != wanted:
                problems.append(f"{side} side: {planned} {supply} pads planned, {wanted} in the specification's pad table")
        for row in side_rows:
            if row[3] not in SUPPLY_FUNCTIONS and not any(matches(pattern, row[3]) for pattern in patterns):
                problems.append(f"{row[3]} is planned on the {side} side, which the specification's pad table does not give it")
        for pattern in patterns:
            if not any(matches(pattern, row[3]) for row in side_rows):
                problems.append(f"{side} side: {pattern} of the specification's pad table has no pad there")

    for instance in sorted(set(rtl) - placed):
        problems.append(f"{instance} of {args.chip} has no place in {args.plan}")
    if len(rows) != PAD_COUNT:
        problems.append(f"{len(rows)} pads planned, {PAD_COUNT} specified")

    signals = {row[3]: row for row in rows if row[3] not in SUPPLY_FUNCTIONS}
    for name, (direction, cell) in sorted(ports.items()):
        row = signals.get(name)
        if row is None:
            problems.append(f"{name} of the interface notes' port table has no pad")
        elif (row[5], row[4]) != (direction, cell):
            problems.append(f"{name}: {row[5]} on {row[4]} as planned, {direction} on {cell} in the interface notes")
    for name in sorted(set(signals) - set(ports)):
        problems.append(f"{name} has a pad but no row in the interface notes' port table")
    return rows, problems


# Routed database

def at_outer_edge(bond, pad, side):
    """The bond pad box touches the pad box on the die side and stays within its width."""
    if side in ("west", "east"):
        touching = bond.xMax() == pad.xMin() if side == "west" else bond.xMin() == pad.xMax()
        return touching and pad.yMin() <= bond.yMin() and bond.yMax() <= pad.yMax()
    touching = bond.yMax() == pad.yMin() if side == "south" else bond.yMin() == pad.yMax()
    return touching and pad.xMin() <= bond.xMin() and bond.xMax() <= pad.xMax()


def database_rows(path):
    """(side, position, instance, signal, cell, function, bond pad centre) of every pad cell in the database."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise PinoutError(f"{path} holds no design")
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    problems = []

    pads = [inst for inst in block.getInsts() if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"]
    bonds = [inst for inst in block.getInsts() if inst.getMaster().isCover()]
    used = set()
    found = []
    for pad in pads:
        box = pad.getBBox()
        gaps = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        side = min(gaps, key=gaps.get)
        candidates = [bond for bond in bonds if at_outer_edge(bond.getBBox(), box, side)]
        if len(candidates) != 1:
            problems.append(f"{pad.getName()} has {len(candidates)} bond pads at its outer edge on the {side} side")
            continue
        bond = candidates[0]
        used.add(bond.getName())
        bond_box = bond.getBBox()
        centre = ((bond_box.xMin() + bond_box.xMax()) / 2 / scale, (bond_box.yMin() + bond_box.yMax()) / 2 / scale)
        bond_nets = {iterm.getNet().getName() for iterm in bond.getITerms() if iterm.getNet() is not None}
        pad_nets = {iterm.getNet().getName() for iterm in pad.getITerms() if iterm.getNet() is not None}
        if len(bond_nets) != 1 or not bond_nets <= pad_nets:
            problems.append(f"{pad.getName()}: bond pad {bond.getName()} is on {', '.join(sorted(bond_nets)) or 'no net'}, "
                            f"not on a net of the pad")
            continue
        net = block.findNet(bond_nets.pop())
        kind = pad.getMaster().getType()
        pad_pin = pad.findITerm("pad")
        if kind != "PAD_POWER" and (pad_pin is None or pad_pin.getNet() is None or pad_pin.getNet().getName() != net.getName()):
            problems.append(f"{pad.getName()}: bond pad {bond.getName()} is on {net.getName()}, not on the pad pin's net")
            continue

        if kind == "PAD_POWER":
            signal = net.getName()
            function = SUPPLY_FUNCTIONS.get(signal)
            if function is None:
                problems.append(f"{pad.getName()}: supply pad on {signal}, which is no chip supply")
                continue
        else:
            function = SIGNAL_FUNCTIONS.get(kind)
            ports = net.getBTerms()
            if function is None or len(ports) != 1:
                problems.append(f"{pad.getName()}: a {kind} pad whose net {net.getName()} has {len(ports)} ports")
                continue
            signal = ports[0].getName()
            for bpin in ports[0].getBPins():
                for pin_box in bpin.getBoxes():
                    if not (bond_box.xMin() <= pin_box.xMin() and pin_box.xMax() <= bond_box.xMax()
                            and bond_box.yMin() <= pin_box.yMin() and pin_box.yMax() <= bond_box.yMax()):
                        problems.append(f"{pad.getName()}: port {signal} reaches past bond pad {bond.getName()}")
        along = box.yMin() if side in ("west", "east") else box.xMin()
        found.append((side, along, pad.getName(), signal, pad.getMaster().getName(), function, centre))

    for bond in bonds:
        if bond.getName() not in used:
            problems.append(f"bond pad {bond.getName()} lies at no pad's outer edge")
    rows = []
    for side in SIDES:
        on_side = sorted((row for row in found if row[0] == side), key=lambda row: row[1])
        rows += [(side, position, *row[2:]) for position, row in enumerate(on_side, start=1)]
    return rows, problems


def compare(planned, routed, source):
    problems = []
    by_plan = {row[2]: row for row in planned}
    by_route = {row[2]: row for row in routed}
    fields = ["side", "position", "instance", "signal", "cell", "function"]
    for instance in sorted(set(by_plan) | set(by_route)):
        if instance not in by_route:
            problems.append(f"{instance}: planned on the {by_plan[instance][0]} side, missing from the {source}")
            continue
        if instance not in by_plan:
            problems.append(f"{instance}: a pad of the {source}, not of the plan")
            continue
        for index, field in enumerate(fields):
            if by_plan[instance][index] != by_route[instance][index]:
                problems.append(f"{instance}: {field} {by_route[instance][index]} in the {source}, "
                                f"{by_plan[instance][index]} in the plan")
    return problems


def centre_order(rows):
    """Bond pads of a side in one line, in the order of their positions."""
    problems = []
    lines = {}
    for side in SIDES:
        across = 0 if side in ("west", "east") else 1
        centres = [row[6] for row in rows if row[0] == side]
        if len({centre[across] for centre in centres}) > 1:
            problems.append(f"{side} side: the bond pad centres are not in one line")
        if any(b[1 - across] <= a[1 - across] for a, b in zip(centres, centres[1:])):
            problems.append(f"{side} side: the bond pad centres do not follow the positions")
        lines[side] = centres[0][across] if centres else None
    if None not in lines.values() and not (lines["west"] < lines["east"] and lines["south"] < lines["north"]):
        problems.append("the bond pad lines do not lie west, north, east and south of each other")
    return problems


# Document

def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def render(rows, run):
    lines = [
        f".. list-table:: Pinout of run {run}, generated by doc/pinout.py from its routed database",
        "   :header-rows: 1",
        "   :widths: 8 9 15 24 16 18 10",
        "",
        "   * - Side",
        "     - Position",
        "     - Bond pad centre (um)",
        "     - Pad instance",
        "     - Signal",
        "     - Cell",
        "     - Function",
    ]
    for side, position, instance, signal, cell, function, centre in rows:
        lines += [
            f"   * - {side}",
            f"     - {position}",
            f"     - {number(centre[0])}, {number(centre[1])}",
            f"     - ``{instance}``",
            f"     - ``{signal}``",
            f"     - ``{cell}``",
            f"     - {function}",
        ]
    return "\n".join(lines) + "\n"


def split(document, path):
    if document.count(START) != 1 or document.count(END) != 1:
        raise PinoutError(f"{path} needs exactly one '{START}' and one '{END}' line")
    head, rest = document.split(START, 1)
    block, tail = rest.split(END, 1)
    return head, block, tail


def read_table(block, path):
    """Run name and rows of the committed table."""
    caption = re.search(r"^\.\. list-table:: Pinout of run (\S+), generated by doc/pinout\.py", block, re.M)
    if not caption:
        raise PinoutError(f"{path}: the pinout table has no caption naming its run")
    rows = []
    for cells in table_rows(block.splitlines())[1:]:
        centre = re.fullmatch(r"(-?[\d.]+), (-?[\d.]+)", cells[2]) if len(cells) == 7 else None
        if not centre or not cells[1].isdigit():
            raise PinoutError(f"{path}: cannot read the pinout row {' | '.join(cells)}")
        rows.append((cells[0], int(cells[1]), cells[3].strip("`"), cells[4].strip("`"), cells[5].strip("`"), cells[6],
                     (float(centre.group(1)), float(centre.group(2)))))
    return caption.group(1), rows


def main():
    parser = argparse.ArgumentParser(description="pinout table of the integration notes, from the routed database")
    parser.add_argument("--database", help=f"routed database (default {os.path.relpath(DATABASE, ROOT)})")
    parser.add_argument("--run", help="name of the run that made the database, for the table's caption")
    parser.add_argument("--check", action="store_true", help="fail if the table in the document is out of date")
    parser.add_argument("--plan", default=os.path.join(ROOT, "flow/floorplan.json"))
    parser.add_argument("--chip", default=os.path.join(ROOT, "rtl/ths_chip.sv"))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc/spec.rst"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--document", default=os.path.join(ROOT, "doc/integration.rst"))
    args = parser.parse_args()

    # Without a routed database, as in CI, the check holds the committed table to the plan alone
    database = args.database or DATABASE
    use_database = not args.check or args.database is not None or os.path.isfile(database)
    if use_database:
        if not os.path.isfile(database):
            print(f"pinout: no routed database at {database}", file=sys.stderr)
            sys.exit(1)
        try:
            import odb
        except ImportError:
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__),
                                   *sys.argv[1:]])

    try:
        planned, problems = plan_rows(args)
        with open(args.document) as handle:
            document = handle.read()
        head, block, tail = split(document, args.document)
        if use_database:
            routed, routed_problems = database_rows(database)
            problems += routed_problems + compare(planned, routed, "database") + centre_order(routed)
            if args.check:
                run, _ = read_table(block, args.document)
            elif not args.run:
                raise PinoutError("--run names the run that made the database, for the caption")
            else:
                run = args.run
        else:
            run, routed = read_table(block, args.document)
            problems += compare(planned, routed, "table") + centre_order(routed)
    except (PinoutError, OSError, ValueError) as error:
        problems = [str(error)]
    if problems:
        for problem in problems:
            print(f"pinout: {problem}", file=sys.stderr)
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"pinout: table not {'checked' if args.check else 'written'}, {count}", file=sys.stderr)
        sys.exit(1)

    updated = f"{head}{START}\n\n{render(routed, run)}\n{END}{tail}"
    if args.check:
        if updated != document:
            print(f"pinout: the pinout table in {args.document} is out of date; run doc/pinout.py --run NAME", file=sys.stderr)
            sys.exit(1)
        if use_database:
            print(f"pinout: table is current, {len(routed)} pads of {os.path.relpath(database, ROOT)} as planned")
        else:
            print(f"pinout: table agrees with the plan for {len(routed)} pads; no routed database at "
                  f"{os.path.relpath(database, ROOT)}, so the bond pad centres of run {run} were checked "
                  f"for their order only")
        return
    if updated != document:
        with open(args.document, "w") as handle:
            handle.write(updated)
    print(f"pinout: {len(routed)} pads of run {run} written to {args.document}")


if __name__ == "__main__":
    main()
