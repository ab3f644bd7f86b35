#!/usr/bin/env python3
"""Functional patch for a routed netlist from a resynthesized one.

Registers, macro and pad outputs are the cut points, matched by instance
name. Every net is simulated on random values at the cut points; a register
input of the new netlist whose values differ from the released one marks a
changed register. Its fan-in cone is copied from the new netlist until it
reaches a net whose values some net of the routed netlist already carries,
and the gates of the routed netlist that no longer drive anything are
listed for removal.
"""
import argparse
import json
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]")


# Liberty: pin directions and functions of the kit's cells
def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    for line in open(path):
        line = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"pins": {}, "seq": False})
            continue
        if cell is None:
            continue
        match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = cell["pins"].setdefault(match.group(1), {})
            continue
        match = re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b', line)
        if match:
            cell["seq"] = True
        if pin is not None:
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match:
                pin["dir"] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match:
                pin["function"] = match.group(1)
    return cells


def compile_function(text):
    """Liberty function to a Python expression on integers (bitwise)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = "(~%s)" % primary()
        elif token == "(":
            value = orexpr()
            assert take() == ")"
            value = "(%s)" % value
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def andexpr():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def xorexpr():
        value = andexpr()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, andexpr())
        return value

    def orexpr():
        value = xorexpr()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, xorexpr())
        return value

    expression = orexpr()
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


# Structural Verilog as written by Yosys and OpenROAD
def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.ranges = {}
        self.ports = set()
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule"):
                if len(tokens) > 1 and tokens[0] == "endmodule":
                    tokens = tokens[1:]
                    head = tokens[0]
                else:
                    continue
            if head in ("wire", "input", "output", "inout"):
                self.declare(tokens)
            elif head == "assign":
                self.assign(tokens)
            elif head in library or head.startswith("RM_") or head.startswith("sg13g2"):
                self.instance(tokens)

    def declare(self, tokens):
        position = 1
        low = high = None
        if tokens[position] == "[":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = unescape(token)
            if high is not None:
                self.ranges[name] = (high, low)
            if tokens[0] in ("input", "output", "inout"):
                self.ports.add(name)

    def bits(self, tokens, position):
        """Bits of one expression, most significant first, and the next position."""
        token = tokens[position]
        if token == "{":
            result = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.bits(tokens, position)
                result += part
            return result, position + 1
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            digits = value[1:].replace("_", "")
            number = int(digits.replace("x", "0").replace("X", "0"), base)
            width = int(size)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width))], position + 1
        name = unescape(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == ":":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position + 5
            return ["%s[%s]" % (name, tokens[position + 1])], position + 3
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], position
        return [name], position

    def assign(self, tokens):
        left, position = self.bits(tokens, 1)
        right, _ = self.bits(tokens, position + 1)
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, tokens):
        master, name = tokens[0], unescape(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                bits, position = self.bits(tokens, position + 3)
                pins[pin] = bits
            position += 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def register_key(name):
    """A register's name without the inference suffix that Yosys appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Model:
    """Drivers, loads and random values of every net of a netlist."""

    def __init__(self, netlist, library, seed_values):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.cut = {}
        self.sinks = {}
        functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            for pin, bits in pins.items():
                direction = self.direction(cell, master, pin)
                for index, net in enumerate(bits):
                    net = netlist.resolve(net)
                    bit = len(bits) - 1 - index
                    key = "%s/%s[%d]" % (register_key(name), pin, bit) if len(bits) > 1 else "%s/%s" % (register_key(name), pin)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                        if cell is None or cell["seq"] or "function" not in cell["pins"].get(pin, {}):
                            self.cut[net] = key
                        else:
                            text = cell["pins"][pin]["function"]
                            if text not in functions:
                                functions[text] = compile_function(text)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                        # clock pins are left out: the tree copies clock gates
                        if (cell is None or cell["seq"]) and "CLK" not in pin:
                            self.sinks[key] = net
        self.functions = functions
        self.values = {"1'b0": 0, "1'b1": MASK}
        for net, key in self.cut.items():
            self.values[net] = seed_values(key)
        self.library = library

    @staticmethod
    def direction(cell, master, pin):
        if cell is None:
            if master.startswith("RM_"):
                return "output" if pin.endswith("_DOUT") else "input"
            if master.startswith("sg13g2_IOPad"):
                return "output" if pin == "p2c" else "input"
            return "input"
        return cell["pins"].get(pin, {}).get("dir", "input")

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                # an undriven net reads 0, as in the sign-off comparison
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.library[master]
            missing = []
            inputs = {}
            for other, bits in pins.items():
                if other == pin or not bits:
                    continue
                source = self.netlist.resolve(bits[0])
                if source in self.values:
                    inputs[other] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                stack.extend(missing)
                if len(stack) > 1000000:
                    raise RuntimeError("combinational loop at %s" % current)
                continue
            self.values[current] = self.functions[cell["pins"][pin]["function"]](inputs)
            stack.pop()
        return self.values[net]


def popcount(value):
    return bin(value).count("1")


def def_places(path):
    """Cell origins from a DEF, in um."""
    places = {}
    scale = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True, help="release synthesis netlist")
    parser.add_argument("--routed", required=True, help="release routed netlist")
    parser.add_argument("--new", required=True, help="patched RTL's synthesis netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the cells' places")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--whole", action="append", default=[],
                        help="pattern of registers whose input cones are copied whole from the new netlist")
    parser.add_argument("--scan", action="store_true",
                        help="new registers as scan flops, stitched into the nearest chain on their clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    seeds = {}

    # Half of the values are uniform. The rest are sparse or dense, so that
    # wide compares also meet their equal and boundary cases: on uniform
    # values alone, a <= compare and a < compare read the same.
    segment = WIDTH // 8

    # The chip's inputs are cut points at their pads. Test mode is held off,
    # as in sign-off's comparison; held at 0 with the other inputs, logic that
    # reads an input (scan enable, say) was taken for a register's copy and
    # failed sign-off's equivalence check.
    def seed_values(key):
        if key == "u_pad_test_mode/p2c":
            return 0
        if key not in seeds:
            source = random.Random(key)
            value = source.getrandbits(WIDTH // 2)
            shift = WIDTH // 2
            for terms, dense in ((4, False), (7, False), (4, True), (7, True)):
                part = source.getrandbits(segment)
                for _ in range(terms - 1):
                    part = (part | source.getrandbits(segment)) if dense else (part & source.getrandbits(segment))
                value |= part << shift
                shift += segment
            seeds[key] = value
        return seeds[key]

    released = Model(Netlist(args.released, library), library, seed_values)
    routed = Model(Netlist(args.routed, library), library, seed_values)
    new = Model(Netlist(args.new, library), library, seed_values)
    print("netlists: released %d, routed %d, new %d instances" % (
        len(released.netlist.instances), len(routed.netlist.instances), len(new.netlist.instances)))

    # Changed sinks: register, clock gate, macro and pad inputs of the new
    # netlist against the release's synthesis
    # Random values cannot tell apart logic that differs only under a rare
    # condition: ECO 4's load of the matcher's configuration differs where
    # fill_done is 1, which no random value reached, so its registers kept
    # their old logic and sign-off's equivalence check failed 44 of them. The
    # registers that the patch changes are therefore named (--whole), and the
    # cones of their data inputs are copied whole, down to the cut points, as
    # are those of the registers that only the new netlist has.
    def whole(key):
        instance, pin = key.rsplit("/", 1)
        return pin == "D" and any(re.fullmatch(pattern, instance) for pattern in args.whole)

    changed = []
    for key, net in sorted(new.sinks.items()):
        if key not in released.sinks or whole(key):
            changed.append(key)
        elif new.value(net) != released.value(released.sinks[key]):
            changed.append(key)
    missing = sorted(set(released.sinks) - set(new.sinks))
    print("changed sinks: %d; sinks of the release that the new netlist lacks: %d" % (len(changed), len(missing)))
    for key in changed:
        print("  changed %s" % key)
    for key in missing:
        print("  missing %s" % key)

    # The routed netlist carries the release's functions at every sink that
    # synthesis wrote (scan inputs are the flow's own)
    differing = [key for key, net in released.sinks.items()
                 if key in routed.sinks and routed.value(routed.sinks[key]) != released.value(net)]
    absent = [key for key in released.sinks if key not in routed.sinks]
    print("routed against released: %d sinks compared, %d differ, %d absent" % (
        len(released.sinks) - len(absent), len(differing), len(absent)))
    for key in differing[:20] + absent[:20]:
        print("  %s" % key)
    if differing or absent:
        sys.exit("the routed netlist does not carry the release's functions")

    # Every routed net by its values
    places = def_places(args.def_file)
    by_value = {}
    for net in list(routed.driver):
        value = routed.value(net)
        by_value.setdefault(value, []).append(net)
    cut_net = {key: net for net, key in routed.cut.items()}

    def usable(value):
        ones = popcount(value)
        return WIDTH // 200 < ones < WIDTH - WIDTH // 200

    def driver_place(model, net):
        name, _ = model.driver[net]
        return places.get(name)

    def nearest(nets, point):
        def distance(net):
            place = driver_place(routed, net)
            if place is None or point is None:
                return 0.0
            return abs(place[0] - point[0]) + abs(place[1] - point[1])
        return min(nets, key=lambda net: (distance(net), net))

    cells = []
    mapped = {}
    serial = [0]

    def new_name(kind):
        serial[0] += 1
        return "%s_%s_%d" % (args.prefix, kind, serial[0])

    # The kit's fanout limit of 8 binds the routed nets that the patch loads:
    # of the nets that carry a value, one with room is taken, else the value
    # is built anew
    fanout_limit = 8
    extra = {}

    def is_diode(load):
        return routed.netlist.instances[load[0]][0].startswith("sg13g2_antenna")

    # Buffers between a net and the register or gate whose value it carries
    depths = {}

    def depth(net):
        if net not in depths:
            depths[net] = 0
            if net in routed.driver:
                name, _ = routed.driver[net]
                master, pins = routed.netlist.instances[name]
                if re.match(r"sg13g2_buf_\d+$", master) and pins.get("A"):
                    depths[net] = 1 + depth(routed.netlist.resolve(pins["A"][0]))
        return depths[net]

    def root(net):
        while net in routed.driver:
            name, _ = routed.driver[net]
            master, pins = routed.netlist.instances[name]
            if not (re.match(r"sg13g2_buf_\d+$", master) and pins.get("A")):
                break
            net = routed.netlist.resolve(pins["A"][0])
        return net

    # Of the nets that carry a value, the one with the fewest buffers ahead of
    # it and room below the fanout limit, then the nearest: ECO 4's fourth
    # trial took a leaf of a register's fanout tree four sg13g2_buf_1 deep
    # (2 ns) and missed setup by 0.048 ns at global route
    def take(nets, point, by_depth=True):
        free = [net for net in nets
                if sum(1 for load in routed.loads.get(net, []) if not is_diode(load)) + extra.get(net, 0) < fanout_limit]
        if not free:
            return None
        least = min(depth(net) for net in free) if by_depth else None
        if not by_depth:
            chosen = nearest(free, point)
            extra[chosen] = extra.get(chosen, 0) + 1
            return chosen
        chosen = nearest([net for net in free if depth(net) == least], point)
        extra[chosen] = extra.get(chosen, 0) + 1
        return chosen

    mapped_whole = {}
    moves = []

    def map_net(net, point, copy=False):
        """Net that carries the new netlist's net at one more load, adding cells as needed.
        With copy, only cut points are taken from the routed netlist."""
        net = new.netlist.resolve(net)
        cache = mapped_whole if copy else mapped
        if net in cache:
            return cache[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit("constant %s in the cone" % net)
        value = new.value(net)
        if net in new.cut and new.cut[net] not in cut_net:
            raise SystemExit("cut point %s has no routed net" % new.cut[net])
        if net in new.cut and value in by_value:
            # A cut point only by its own net or a buffer's copy of it: a
            # gate whose value differs only under a rare condition reads the
            # same on random values (ECO 4's sign-off failed equivalence where
            # an o21ai stood in for a register)
            own = cut_net[new.cut[net]]
            chosen = take([candidate for candidate in by_value[value] if root(candidate) == own], point)
            if chosen:
                return ("routed", chosen)
        elif usable(value) and not copy and value in by_value:
            chosen = take(by_value[value], point)
            if chosen:
                return ("routed", chosen)
        inverse = ~value & MASK
        if usable(value) and not copy and inverse in by_value:
            source = take(by_value[inverse], point)
            if source:
                name = new_name("inv")
                output = name + "_y"
                cells.append({"name": name, "master": "sg13g2_inv_1", "point": point,
                              "pins": {"A": ("routed", source), "Y": ("new", output)}})
                mapped[net] = ("new", output)
                return mapped[net]
        if net in new.cut:
            # Every copy of the cut point is at the fanout limit: the copy with
            # the fewest loads hands its nearest release load to a new buffer,
            # which carries the patch's loads too
            copies = [candidate for candidate in by_value.get(value, [])
                      if candidate in routed.loads and root(candidate) == cut_net[new.cut[net]]]
            if not copies:
                raise SystemExit("cut point %s has no routed net with loads" % new.cut[net])

            def load_count(candidate):
                return sum(1 for load in routed.loads[candidate] if not is_diode(load)) + extra.get(candidate, 0)

            source = min(copies, key=lambda candidate: (load_count(candidate), candidate))
            movable = [load for load in routed.loads[source] if not is_diode(load) and "CLK" not in load[1]
                       and not any(item["inst"] == load[0] and item["pin"] == load[1] for item in moves)]
            if not movable:
                raise SystemExit("cut point %s: no load of %s can move to a buffer" % (new.cut[net], source))
            moved = min(movable, key=lambda load: (abs(places.get(load[0], point)[0] - point[0]) +
                                                   abs(places.get(load[0], point)[1] - point[1]), load))
            name = new_name("split")
            output = name + "_x"
            cells.append({"name": name, "master": "sg13g2_buf_2", "point": places.get(moved[0], point),
                          "pins": {"A": ("routed", source), "X": ("new", output)}})
            moves.append({"inst": moved[0], "pin": moved[1], "net": ("new", output), "old": source})
            cache[net] = ("new", output)
            return cache[net]
        if net not in new.driver:
            # a port or a pad's output, which the model leaves undriven (so
            # test_mode reads 0, as in sign-off's comparison): the routed
            # netlist has it by name
            if net in routed.netlist.ports or net in routed.loads:
                return ("routed", net)
            raise SystemExit("net %s has no driver" % net)
        instance, pin = new.driver[net]
        master, pins = new.netlist.instances[instance]
        if re.match(r"sg13g2_buf_\d+$", master):
            return map_net(pins["A"][0], point, copy)
        name = new_name("cell")
        output = name + "_" + pin.lower()
        cache[net] = ("new", output)
        connections = {pin: ("new", output)}
        for other, bits in pins.items():
            if other != pin and bits:
                connections[other] = map_net(bits[0], point, copy)
        cell = {"name": name, "master": master, "point": point, "pins": connections}
        # A copied gate whose output some routed net carries stands at that
        # net's driver, where the release's placer put the same function
        if copy and usable(value) and value in by_value:
            twins = [place for place in (driver_place(routed, candidate) for candidate in by_value[value]) if place]
            if twins:
                cell["twin"] = min(twins, key=lambda place: abs(place[0] - point[0]) + abs(place[1] - point[1]))
        cells.append(cell)
        return cache[net]

    # Registers that only the new netlist has are added as cells. Each takes
    # the clock net of a release register on the same clock with room below
    # the fanout limit, the nearest to the module's registers, so that it
    # joins the tree at a leaf.
    routed_by_key = {}
    for name in routed.netlist.instances:
        routed_by_key.setdefault(register_key(name), name)
    new_by_key = {}
    for name in new.netlist.instances:
        new_by_key.setdefault(register_key(name), name)
    registers = []
    for key in changed:
        instance = key.rsplit("/", 1)[0]
        if instance not in routed_by_key and instance not in [register["key"] for register in registers]:
            if instance not in new_by_key:
                raise SystemExit("no instance for %s" % key)
            name = new_by_key[instance]
            master, pins = new.netlist.instances[name]
            if master not in library or not library[master]["seq"] or "CLK" not in pins:
                raise SystemExit("new sink %s is no register: not handled" % key)
            registers.append({"key": instance, "name": name, "master": master, "pins": pins})

    def clock_of(model, name):
        return model.netlist.resolve(model.netlist.instances[name][1]["CLK"][0])

    for register in registers:
        module = register["key"].rsplit(".", 1)[0] + "."
        mates = [places[name] for key, name in routed_by_key.items() if key.startswith(module) and name in places]
        if not mates:
            raise SystemExit("no placed register of %s for %s" % (module, register["key"]))
        point = (sum(p[0] for p in mates) / len(mates), sum(p[1] for p in mates) / len(mates))
        clock = clock_of(new, register["name"])
        leaves = sorted({clock_of(routed, routed_by_key[key]) for key, name in new_by_key.items()
                         if key in routed_by_key and key != register["key"]
                         and "CLK" in new.netlist.instances[name][1] and clock_of(new, name) == clock
                         and "CLK" in routed.netlist.instances[routed_by_key[key]][1]})
        leaf = take(leaves, point, by_depth=False)
        if leaf is None:
            raise SystemExit("no clock net of %s with room for %s" % (clock, register["key"]))
        register["point"] = point
        register["clock"] = leaf
        register["leaves"] = leaves
        serial_name = new_name("reg")
        for pin, bits in register["pins"].items():
            if bits and Model.direction(library[register["master"]], register["master"], pin) == "output":
                mapped[new.netlist.resolve(bits[0])] = ("new", serial_name + "_" + pin.lower())
                mapped_whole[new.netlist.resolve(bits[0])] = mapped[new.netlist.resolve(bits[0])]
    # Each control pin's nets: for a net of the new netlist on a register pin
    # other than the data input and clock, the routed nets on that pin of the
    # release's registers that have it there
    same_pin = {}
    for key, name in new_by_key.items():
        routed_name = routed_by_key.get(key)
        if routed_name is None:
            continue
        master, pins = new.netlist.instances[name]
        if master not in library or not library[master]["seq"]:
            continue
        routed_pins = routed.netlist.instances[routed_name][1]
        for pin, bits in pins.items():
            if pin in ("D", "CLK") or not bits or not routed_pins.get(pin) or \
                    Model.direction(library[master], master, pin) == "output":
                continue
            nets = same_pin.setdefault(pin, {}).setdefault(new.netlist.resolve(bits[0]), set())
            nets.add(routed.netlist.resolve(routed_pins[pin][0]))
    same_pin = {pin: {net: sorted(nets) for net, nets in by_net.items()} for pin, by_net in same_pin.items()}
    for register in registers:
        connections = {}
        for pin, bits in register["pins"].items():
            if not bits:
                continue
            net = new.netlist.resolve(bits[0])
            if pin == "CLK":
                connections[pin] = ("routed", register["clock"])
            elif Model.direction(library[register["master"]], register["master"], pin) == "output":
                connections[pin] = mapped[net]
            elif pin != "D" and net in same_pin.get(pin, {}):
                # A reset or other control pin takes the net that the release's
                # registers on the same net of the new netlist have on that pin,
                # not just a net of equal values: those are held with
                # test_mode at 0, and ECO 4's first scan trial (r43) took a
                # delayed copy of core_run that the test-mode bypass of the
                # reset does not reach, so its new flops were reset in shift.
                leaf = take(same_pin[pin][net], register["point"], by_depth=False)
                if leaf is None:
                    raise SystemExit("no net of the release's %s pins on %s with room for %s" % (pin, net, register["key"]))
                connections[pin] = ("routed", leaf)
            else:
                connections[pin] = map_net(net, register["point"], copy=pin == "D")
        cells.append({"name": register["name"], "master": register["master"], "point": register["point"],
                      "pins": connections, "register": True})
    added_registers = {register["key"] for register in registers}

    reconnect = []
    for key in changed:
        instance, pin = key.rsplit("/", 1)
        if instance in added_registers:
            continue
        if "[" in pin:
            raise SystemExit("changed macro or bus pin %s: not handled" % key)
        routed_instance = routed_by_key.get(instance)
        if routed_instance is None:
            raise SystemExit("no routed instance for %s" % key)
        point = places.get(routed_instance)
        reconnect.append({"inst": routed_instance, "pin": pin, "net": map_net(new.sinks[key], point, whole(key)),
                          "old": routed.sinks[key]})

    reconnect.extend(moves)

    # Gates of the routed netlist that drive nothing once the registers take
    # their new inputs. Antenna diodes do not keep a net alive.
    loads = {net: [load for load in entries if not routed.netlist.instances[load[0]][0].startswith("sg13g2_antenna")]
             for net, entries in routed.loads.items()}
    for item in reconnect:
        loads[item["old"]] = [load for load in loads[item["old"]] if load != (item["inst"], item["pin"])]
    for cell in cells:
        for pin, (kind, net) in cell["pins"].items():
            if kind == "routed":
                loads.setdefault(net, []).append((cell["name"], pin))
    ports = set(routed.netlist.ports)
    removed = set()
    owner = {}
    work = [(item["old"], register_key(item["inst"])) for item in reconnect]
    while work:
        net, register = work.pop()
        if loads.get(net) or net in ports or net not in routed.driver:
            continue
        instance, _ = routed.driver[net]
        if instance in removed:
            continue
        master, pins = routed.netlist.instances[instance]
        cell = library.get(master)
        if cell is None or cell["seq"]:
            continue
        outputs = [routed.netlist.resolve(bits[0]) for pin, bits in pins.items()
                   if bits and Model.direction(cell, master, pin) == "output"]
        if any(loads.get(output) or output in ports for output in outputs):
            continue
        removed.add(instance)
        owner[instance] = "%s, old input logic (%s)" % (register, master)
        for pin, bits in pins.items():
            if bits and Model.direction(cell, master, pin) != "output":
                source = routed.netlist.resolve(bits[0])
                loads[source] = [load for load in loads.get(source, []) if load[0] != instance]
                work.append((source, register))
    for net, entries in routed.loads.items():
        if net in routed.driver and routed.driver[net][0] in removed:
            for load in entries:
                if routed.netlist.instances[load[0]][0].startswith("sg13g2_antenna"):
                    owner[load[0]] = "antenna diode on the removed net %s" % net
    for item in reconnect:
        if not loads.get(item["old"]):
            for load in routed.loads.get(item["old"], []):
                if routed.netlist.instances[load[0]][0].startswith("sg13g2_antenna"):
                    owner[load[0]] = "antenna diode on the removed net %s" % item["old"]
    removed |= set(owner)

    # The patched netlist against the new one, at every sink of both
    patched = Netlist.__new__(Netlist)
    patched.library = library
    patched.ranges = routed.netlist.ranges
    patched.ports = routed.netlist.ports
    patched.aliases = routed.netlist.aliases
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.netlist.instances.items()
                         if name not in removed}
    for item in reconnect:
        master, pins = patched.instances[item["inst"]]
        pins[item["pin"]] = [item["net"][1]]
    for cell in cells:
        patched.instances[cell["name"]] = (cell["master"], {pin: [net] for pin, (kind, net) in cell["pins"].items()})
    check = Model(patched, library, seed_values)
    compared = 0
    wrong = []
    for key, net in new.sinks.items():
        if key in check.sinks:
            compared += 1
            if check.value(check.sinks[key]) != new.value(net):
                wrong.append(key)
    print("patched against new: %d sinks compared, %d differ" % (compared, len(wrong)))
    for key in wrong[:20]:
        print("  %s" % key)

    # Places: each new cell at the mean of the cells it connects to
    point_of = {}
    for cell in cells:
        point_of[cell["name"]] = cell["point"]
    users = {}
    for cell in cells:
        for pin, (kind, net) in cell["pins"].items():
            users.setdefault((kind, net), []).append(cell["name"])
    for item in reconnect:
        users.setdefault(tuple(item["net"]), []).append(item["inst"])
    # A cell that drives a register's new input stands at the register, in
    # place of the old input logic, so that the register's own nets stay
    # short (midway, a single-input gate drove 114 fF at 1.72 ns of slew into
    # a register of the matcher in ECO 4's second trial).
    driver_of = {}
    for cell in cells:
        for pin, (kind, net) in cell["pins"].items():
            if kind == "new" and net == cell["name"] + "_" + pin.lower():
                driver_of[net] = cell["name"]
    far = 600.0

    def pin_places(net):
        names = [routed.driver[net][0]] + [name for name, _ in routed.loads.get(net, [])]
        return [places[name] for name in names if name in places]

    def reach(net, point):
        return min((abs(x - point[0]) + abs(y - point[1]) for x, y in pin_places(net)), default=None)

    anchored = set()
    for cell in cells:
        if "twin" in cell:
            point_of[cell["name"]] = cell["twin"]
            anchored.add(cell["name"])
    for item in reconnect:
        name = driver_of.get(item["net"][1]) if item["net"][0] == "new" else None
        if not name or name in anchored or item["inst"] not in places:
            continue
        point_of[name] = places[item["inst"]]
        anchored.add(name)
    for _ in range(20):
        for cell in cells:
            if cell["name"] in anchored:
                continue
            points = []
            for pin, (kind, net) in cell["pins"].items():
                if kind == "routed" and net in routed.driver:
                    place = driver_place(routed, net)
                    if place:
                        points.append(place)
                for user in users.get((kind, net), []):
                    if user != cell["name"]:
                        place = point_of.get(user) or places.get(user)
                        if place:
                            points.append(place)
            if points:
                point_of[cell["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # With --scan each new register is its kit's mux-D scan twin on a scan
    # chain: the chain's link into the release's scan flop on the same clock
    # nearest to the new registers' estimated places runs through them in
    # turn, in the order of their names, and their enables come from one
    # buffer on the nearest net of the chains' enable trees with room below
    # the fanout limit.
    if args.scan and registers:
        def pin_net(model, name, pin):
            bits = model.netlist.instances[name][1].get(pin)
            return model.netlist.resolve(bits[0]) if bits else None

        def is_scan(master):
            cell = library.get(master)
            return cell is not None and cell["seq"] and "SCD" in cell["pins"] and "SCE" in cell["pins"]

        register_cells = {cell["name"]: cell for cell in cells if cell.get("register")}
        for register in registers:
            twin = "sg13g2_s" + register["master"][len("sg13g2_"):]
            if not is_scan(twin):
                raise SystemExit("scan: no scan twin of %s for %s" % (register["master"], register["key"]))
            register_cells[register["name"]]["master"] = twin
        leaves = set()
        for register in registers:
            leaves |= set(register["leaves"])
        scan_flops = [name for name, (master, pins) in routed.netlist.instances.items() if is_scan(master)]
        # at the new registers' estimated places
        centre = (sum(point_of[register["name"]][0] for register in registers) / len(registers),
                  sum(point_of[register["name"]][1] for register in registers) / len(registers))
        links = []
        for name in scan_flops:
            if pin_net(routed, name, "CLK") not in leaves or name not in places:
                continue
            link = pin_net(routed, name, "SCD")
            if link not in routed.driver:
                continue
            before, before_pin = routed.driver[link]
            if before_pin != "Q" or not is_scan(routed.netlist.instances[before][0]) \
                    or pin_net(routed, before, "CLK") not in leaves:
                continue
            place = places[name]
            links.append((abs(place[0] - centre[0]) + abs(place[1] - centre[1]), name, before, link))
        if not links:
            raise SystemExit("scan: no chain link between scan flops on the clock nets %s" % sorted(leaves))
        _, after, before, link = min(links)
        order = sorted(registers, key=lambda register: register["name"])
        previous = ("routed", link)
        for register in order:
            register_cells[register["name"]]["pins"]["SCD"] = previous
            previous = register_cells[register["name"]]["pins"]["Q"]
        tree = set()
        work = [pin_net(routed, name, "SCE") for name in scan_flops]
        while work:
            net = work.pop()
            if net is None or net in tree or net not in routed.driver:
                continue
            tree.add(net)
            driver, _ = routed.driver[net]
            master, pins = routed.netlist.instances[driver]
            if re.match(r"sg13g2_buf_\d+$", master) and pins.get("A"):
                work.append(routed.netlist.resolve(pins["A"][0]))
        source = take(sorted(tree), centre, by_depth=False)
        if source is None:
            raise SystemExit("scan: no net of the enable trees with room")
        name = new_name("buf")
        cells.append({"name": name, "master": "sg13g2_buf_2", "point": centre,
                      "pins": {"A": ("routed", source), "X": ("new", name + "_x")}})
        for register in order:
            register_cells[register["name"]]["pins"]["SCE"] = ("new", name + "_x")
        point_of[name] = centre
        reconnect.append({"inst": after, "pin": "SCD", "net": previous, "old": link})
        print("scan: %d new scan flops between %s and %s (link %s), enable buffer %s on %s" % (
            len(order), before, after, link, name, source))

    # A release net that the patch loads far from every pin it had gets a
    # buffer beside its driver, so that the long wire is the patch's own net,
    # which the stage's repair may buffer and size. The release's nets stay
    # out of that repair, and ECO 4's third trial left one inverter driving
    # 302.5 fF to a gate at a distant register, 770 um from its other loads;
    # nets within 600 um kept their limits there. Clock pins keep their leaf
    # nets.
    buffer_of = {}

    for cell in list(cells):
        for pin, (kind, net) in sorted(cell["pins"].items()):
            if kind != "routed" or pin == "CLK" or net not in routed.driver:
                continue
            place = driver_place(routed, net)
            nearest_pin = reach(net, point_of[cell["name"]])
            if place is None or nearest_pin is None or nearest_pin <= far:
                continue
            if net not in buffer_of:
                name = new_name("buf")
                buffer_of[net] = name
                cells.append({"name": name, "master": "sg13g2_buf_2", "point": place,
                              "pins": {"A": ("routed", net), "X": ("new", name + "_x")}})
                point_of[name] = place
            cell["pins"][pin] = ("new", buffer_of[net] + "_x")
    print("buffers beside release drivers more than %.0f um from the patch: %d" % (far, len(buffer_of)))

    result = {
        "changed": changed,
        "cells": [{"name": odb_name(cell["name"]), "master": cell["master"],
                   "x": round(point_of[cell["name"]][0], 3), "y": round(point_of[cell["name"]][1], 3),
                   "pins": {pin: [kind, odb_name(net)] for pin, (kind, net) in sorted(cell["pins"].items())}}
                  for cell in cells],
        "nets": sorted({odb_name(net) for cell in cells for kind, net in cell["pins"].values() if kind == "new"}),
        "connect": [{"inst": odb_name(item["inst"]), "pin": item["pin"],
                     "net": [item["net"][0], odb_name(item["net"][1]) if item["net"][0] == "routed" else item["net"][1]]}
                    for item in reconnect],
        "remove": sorted(odb_name(name) for name in removed),
        "removed_for": {name: owner[name] for name in sorted(removed)},
        "compared": compared,
        "differ": len(wrong),
    }
    if registers:
        result["registers"] = [{"name": odb_name(register["name"]), "clock": odb_name(register["clock"]),
                                "inputs": sorted(pin for pin, bits in register["pins"].items()
                                                 if bits and pin != "CLK" and
                                                 Model.direction(library[register["master"]], register["master"], pin) != "output")}
                               for register in registers]
    # Routed nets whose pins change: reused nets, the registers' old inputs
    # and the nets of removed gates
    touched = {net for cell in cells for kind, net in cell["pins"].values() if kind == "routed"}
    touched |= {item["old"] for item in reconnect}
    for name in removed:
        touched |= {routed.netlist.resolve(bits[0]) for bits in routed.netlist.instances[name][1].values() if bits}
    touched -= {"1'b0", "1'b1"}
    # Buffers for the new nets over the kit's fanout limit of 8
    fanout = {}
    for cell in cells:
        for pin, (kind, net) in cell["pins"].items():
            if kind == "new" and not net.endswith("_" + pin.lower()):
                fanout[net] = fanout.get(net, 0) + 1
    for item in reconnect:
        if item["net"][0] == "new":
            fanout[item["net"][1]] = fanout.get(item["net"][1], 0) + 1
    buffers = sum((count - 1) // 8 for count in fanout.values())
    result["estimate"] = {"cells_added": len(cells), "buffers": buffers, "cells_removed": len(removed),
                          "routed_nets_touched": len(touched),
                          "new_nets": len(result["nets"])}
    print("estimate: %s" % ", ".join("%s %d" % item for item in result["estimate"].items()))
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print("patch: %d registers take new inputs, %d cells added (%s), %d cells removed, %d routed nets reused" % (
        len(reconnect), len(cells), ", ".join("%d %s" % (count, master) for master, count in sorted(masters.items())),
        len(removed), len({net for cell in cells for kind, net in cell["pins"].values() if kind == "routed"})))
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    if wrong:
        sys.exit("the patched netlist differs from the new one")


if __name__ == "__main__":
    main()
