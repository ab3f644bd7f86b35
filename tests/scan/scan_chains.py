#!/usr/bin/env python3
# Traces the eight scan chains of a flat netlist: scan_chains.py NETLIST LIBERTY... --plusargs FILE [--models V... --stubs FILE]
"""Each scan flop's scan input (SCD) is followed back through buffers and
inverters to the flop or scan-in pad before it. The chains so found must start
at the stream{k}_frame pad, end at a flop that reaches the daq_data[k] pad, and
hold every scan flop of the netlist, and every flip-flop must be a scan flop.
The lengths and inversions go to the bench as plusargs.
"""

import argparse
import re
import sys

CHAINS = 8
CONE_LIMIT = 20000


class TraceError(Exception):
    pass


# Liberty: cells with their pins' directions and functions

def liberty_cells(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]!]*|[-+]?\d[\w.+-]*|[{}();:,]|\S')
    tokens = token.findall(text)
    cells = {}
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < count and tokens[position + 1] == "(":
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            if close + 1 < count and tokens[close + 1] == "{":
                group = {"kind": word, "name": arguments[0] if arguments else "", "attributes": {}}
                if word == "cell" and len(stack) == 1:
                    cells[group["name"]] = {"pins": {}, "sequential": False}
                    group["cell"] = cells[group["name"]]
                elif stack and "cell" in stack[-1] and word in ("pin", "bus"):
                    stack[-1]["cell"]["pins"].setdefault(group["name"], {})
                    group["pin"] = stack[-1]["cell"]["pins"][group["name"]]
                elif stack and "cell" in stack[-1] and word in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    stack[-1]["cell"]["sequential"] = True
                    if word in ("ff", "ff_bank"):
                        stack[-1]["cell"]["flop"] = True
                stack.append(group)
                position = close + 2
            else:
                position = close + 2 if close + 1 < count and tokens[close + 1] == ";" else close + 1
            continue
        if position + 1 < count and tokens[position + 1] == ":":
            end = position + 2
            while end < count and tokens[end] != ";" and tokens[end] != "}":
                end += 1
            value = " ".join(t.strip('"') for t in tokens[position + 2:end])
            if stack and "pin" in stack[-1] and word in ("direction", "function"):
                stack[-1]["pin"][word] = value
            position = end + 1 if end < count and tokens[end] == ";" else end
            continue
        position += 1
    return cells


def kind_of(cell):
    """buffer, inverter, scan, sequential, combinational or block, from a Liberty cell."""
    if cell is None:
        return "block"
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if "SCD" in pins and "SCE" in pins and cell["sequential"]:
        return "scan"
    if cell["sequential"]:
        return "sequential"
    functions = [pins[name].get("function") for name in outputs]
    if not outputs or any(function is None for function in functions):
        return "block"
    if len(inputs) == 1 and len(outputs) == 1:
        compact = functions[0].replace(" ", "").replace("(", "").replace(")", "")
        if compact == inputs[0]:
            return "buffer"
        if compact in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "combinational"


# Structural Verilog, one flat module

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;:.=#]|\S")


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]


def constant_bits(word):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", word)
    if not match:
        return None
    width = int(match.group(1) or 32)
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if any(c in "xXzZ?" for c in digits):
        return ["CONSTX"] * width
    value = int(digits, base)
    return [f"CONST{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, top):
        tokens = tokenize(open(path).read())
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.modules = set()
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module":
                name = tokens[position + 1]
                self.modules.add(name)
                end = tokens.index("endmodule", position)
                if name == top:
                    self.parse_module(tokens[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise TraceError(f"{path} has no module {top}")
        for inst, (master, _) in self.instances.items():
            if master in self.modules:
                raise TraceError(f"{inst} is an instance of {master}, which the netlist defines: the netlist is not flat")

    def parse_module(self, tokens):
        position = tokens.index(";") + 1
        while position < len(tokens):
            word = tokens[position]
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                body = statement[1:]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in [t for t in body if t != ","]:
                    if width:
                        self.ranges[name] = width
                    if word in ("input", "output", "inout"):
                        self.ports[name] = word
                    if word in ("supply0", "supply1"):
                        self.alias_bits([name], ["CONST0" if word == "supply0" else "CONST1"])
            elif word == "assign":
                equal = statement.index("=")
                self.alias_bits(self.bits(statement[1:equal]), self.bits(statement[equal + 1:]))
            elif len(statement) >= 3 and statement[2] == "(" or len(statement) >= 3 and statement[1] == "#":
                if statement[1] == "#":
                    raise TraceError(f"parameters on instance of {word} are not read")
                self.parse_instance(statement)
            else:
                raise TraceError(f"unread statement: {' '.join(statement[:8])}")

    def parse_instance(self, statement):
        master, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise TraceError(f"{name}: only named pin connections are read")
            pin = statement[position + 1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(statement[start + 1:end])
            position = end + 1
        self.instances[name] = (master, pins)

    def bits(self, expression):
        """Bit names of an expression, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            parts = []
            depth = 0
            current = []
            for word in expression[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(word)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        constant = constant_bits(expression[0])
        if constant is not None:
            return constant
        name = expression[0]
        if len(expression) == 1:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if expression[1] == "[" and expression[3] == "]":
            return [f"{name}[{expression[2]}]"]
        if expression[1] == "[" and expression[3] == ":":
            msb, lsb = int(expression[2]), int(expression[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise TraceError(f"unread expression: {' '.join(expression)}")

    def alias_bits(self, left, right):
        if len(left) != len(right):
            raise TraceError(f"assign of {len(right)} bits to {len(left)}")
        for a, b in zip(left, right):
            self.join(a, b)

    def root(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a == b:
            return
        # Constants stay the root, so a tied net reads as the constant
        if a.startswith("CONST"):
            self.alias[b] = a
        else:
            self.alias[a] = b


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top", default="ths_chip")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="model files the bench compiles")
    parser.add_argument("--stubs", help="empty modules for the cells without a model and without a connection")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(liberty_cells(path))
        netlist = Netlist(args.netlist, args.top)
        if args.stubs:
            write_stubs(netlist, args.models, args.stubs)
        chains = trace(netlist, cells)
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"FAIL scan chains: {error}")
        sys.exit(1)

    passed = True
    plusargs = []
    for k in range(CHAINS):
        verdict, text, length, inverted = chains[k]
        print(f"{verdict} chain {k}: {text}")
        passed &= verdict == "PASS"
        plusargs.append(f"+length{k}={length} +invert{k}={inverted}")
    for line in chains.get("notes", []):
        print(f"note: {line}")
    for line in chains.get("failures", []):
        print(f"FAIL {line}")
        passed = False
    with open(args.plusargs, "w") as stream:
        stream.write(" ".join(plusargs) + "\n")
    sys.exit(0 if passed else 1)


def write_stubs(netlist, models, path):
    """Physical cells (bond pads, fill) have no model, so an empty module stands in for each."""
    known = set()
    for model in models:
        known.update(name.lstrip("\\") for name in re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", open(model).read(), re.M))
    missing = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in known:
            missing.setdefault(master, []).append((name, pins))
    lines = ["// Empty modules for the netlist's physical cells, written by tests/scan/scan_chains.py"]
    for master, instances in sorted(missing.items()):
        for name, pins in instances:
            if any(bits for bits in pins.values()):
                raise TraceError(f"no model for {master}, and {name} has connections")
        lines.append(f"module {master} ();\nendmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def trace(netlist, cells):
    kinds = {}
    drivers = {}
    loads = {}
    scan_flops = []
    plain_flops = []
    other_registers = 0
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        kind = kind_of(cell)
        kinds[name] = kind
        if kind == "scan":
            scan_flops.append(name)
        elif kind == "sequential" and cell.get("flop"):
            plain_flops.append(name)
        elif kind == "sequential":
            other_registers += 1
        for pin, bits in pins.items():
            direction = cell["pins"].get(pin, {}).get("direction") if cell else None
            for index, bit in enumerate(bits):
                net = netlist.root(bit)
                if direction == "output":
                    if net in drivers and not net.startswith("CONST"):
                        raise TraceError(f"net {bit} has two drivers, {drivers[net][0]} and {name}")
                    drivers[net] = (name, pin)
                elif direction == "input":
                    loads.setdefault(net, []).append((name, pin))
    for port, direction in netlist.ports.items():
        for bit in netlist.bits([port]):
            if direction == "input":
                drivers[netlist.root(bit)] = ("port", bit)

    def pin_net(inst, pin):
        bits = netlist.instances[inst][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return netlist.root(bits[0])

    def input_pins(inst):
        master = netlist.instances[inst][0]
        return [pin for pin, info in cells[master]["pins"].items() if info.get("direction") == "input"]

    def from_test_mode(net):
        """Whether a net is the test_mode pad's output, through buffers."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return False
            if driver == ("port", "test_mode") or driver == ("u_pad_test_mode", "p2c"):
                return True
            if kinds.get(driver[0]) != "buffer":
                return False
            net = pin_net(driver[0], input_pins(driver[0])[0])
        return False

    def test_gate_input(inst, pin):
        """A scan input gate passes its other input while test_mode is high:
        a two-input AND with one input from the test_mode pad. Returns the
        other input's net, or None for any other cell."""
        master = netlist.instances[inst][0]
        function = cells[master]["pins"].get(pin, {}).get("function", "").replace(" ", "").replace("*", "&")
        inputs = input_pins(inst)
        if len(inputs) != 2 or function.strip("()") not in (f"{inputs[0]}&{inputs[1]}", f"{inputs[1]}&{inputs[0]}"):
            return None
        nets = [pin_net(inst, one) for one in inputs]
        if None in nets:
            return None
        if from_test_mode(nets[0]) and not from_test_mode(nets[1]):
            return nets[1]
        if from_test_mode(nets[1]) and not from_test_mode(nets[0]):
            return nets[0]
        return None

    heads = {}
    for k in range(CHAINS):
        pad = f"u_pad_stream{k}_frame"
        heads[pad if pad in netlist.instances else ("port", f"stream{k}_frame")] = k

    # Each scan flop's predecessor
    before = {}
    failures = []
    for flop in scan_flops:
        net = pin_net(flop, "SCD")
        inverted = 0
        while True:
            if net is None or net.startswith("CONST"):
                failures.append(f"{flop}: scan input is {'open' if net is None else 'tied to ' + net[5:]}")
                break
            driver = drivers.get(net)
            if driver is None:
                failures.append(f"{flop}: scan input net {net} has no driver")
                break
            inst, pin = driver
            if inst == "port":
                if driver in heads:
                    before[flop] = (("head", heads[driver]), inverted)
                else:
                    failures.append(f"{flop}: scan input comes from port {pin}, which is no scan input")
                break
            if inst in heads and pin == "p2c":
                before[flop] = (("head", heads[inst]), inverted)
                break
            kind = kinds[inst]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = pin_net(inst, input_pins(inst)[0])
                continue
            gated = test_gate_input(inst, pin)
            if gated is not None:
                net = gated
                continue
            if kind == "scan":
                function = cells[netlist.instances[inst][0]]["pins"][pin].get("function", "")
                before[flop] = (inst, inverted ^ (function.strip() == "IQN"))
                break
            failures.append(f"{flop}: scan input is driven by {inst} ({netlist.instances[inst][0]}/{pin})")
            break

    after = {}
    for flop, (source, inverted) in before.items():
        if source in after:
            failures.append(f"{source} feeds the scan inputs of both {after[source][0]} and {flop}")
        after[source] = (flop, inverted)

    # Each scan-out pad's fan-in cone back to registers
    def cone(net):
        reached = set()
        seen = set()
        queue = [net]
        while queue and len(seen) < CONE_LIMIT:
            net = queue.pop()
            if net in seen or net.startswith("CONST"):
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst = driver[0]
            if kinds[inst] == "scan":
                reached.add(inst)
            elif kinds[inst] in ("buffer", "inverter", "combinational"):
                queue += [pin_net(inst, pin) for pin in input_pins(inst) if pin_net(inst, pin)]
        return reached

    chains = {"failures": failures, "notes": []}
    visited = set()
    for k in range(CHAINS):
        pad = f"u_pad_daq_data_{k}"
        if pad in netlist.instances:
            out = pin_net(pad, "c2p")
        else:
            out = netlist.root(f"daq_data[{k}]")
        current = ("head", k)
        length = 0
        inverted = 0
        tail = None
        while current in after:
            current, step = after[current]
            if current in visited:
                failures.append(f"chain {k} runs into {current} twice")
                break
            visited.add(current)
            length += 1
            inverted ^= step
            tail = current
        if length == 0:
            chains[k] = ("FAIL", f"no scan flop follows stream{k}_frame", 0, 0)
            continue
        reached = cone(out) if out else set()
        if tail not in reached:
            chains[k] = ("FAIL", f"{length} flops from stream{k}_frame, but the last ({tail}) does not reach daq_data[{k}]",
                         length, int(inverted))
            continue
        chains[k] = ("PASS", f"{length} flops from stream{k}_frame to daq_data[{k}]{', inverted' if inverted else ''}",
                     length, int(inverted))
    stray = [flop for flop in scan_flops if flop not in visited]
    if stray:
        failures.append(f"{len(stray)} scan flops lie on no chain from a scan-in pad, {', '.join(stray[:5])}"
                        f"{' ...' if len(stray) > 5 else ''}")
    # Full scan: a flip-flop that is no scan flop can be neither loaded nor
    # observed in shift
    if plain_flops:
        failures.append(f"{len(plain_flops)} of {len(plain_flops) + len(scan_flops)} flip-flops are no scan flops, "
                        f"{', '.join(sorted(plain_flops)[:8])}{' ...' if len(plain_flops) > 8 else ''}")
    chains["notes"].append(f"{len(scan_flops)} scan flops, {len(plain_flops)} other flip-flops, "
                           f"{other_registers} latches and other sequential cells")
    return chains


if __name__ == "__main__":
    main()
