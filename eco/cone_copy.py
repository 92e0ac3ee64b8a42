#!/usr/bin/env python3
# Functional patch between two netlists
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict


# Liberty cells: pin directions, output functions, sequential kind
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.buses = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        bus_types = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            body = match.group(2)
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            end = re.search(r"bit_to\s*:\s*(\d+)", body)
            if start and end:
                bus_types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            if re.search(r"\bff\s*\(", body):
                cell.kind = "flop"
            elif "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif re.search(r"\blatch\s*\(", body):
                cell.kind = "latch"
            elif re.search(r"\bbus\s*\(", body) or "memory" in body:
                cell.kind = "box"
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                pin_name = pin.group(2)
                if pin.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", pin_body)
                    if bus_type and bus_type.group(1) in bus_types:
                        cell.buses[pin_name] = bus_types[bus_type.group(1)]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    cell.outputs[pin_name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin_name)
            if cell.kind == "logic" and any(function is None for function in cell.outputs.values()):
                cell.kind = "box"
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced liberty group")


# Boolean functions of liberty, compiled to Python on integers used as bit vectors
def compile_function(expression, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*+^&|~01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "~", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token in ("!", "~"):
            value = f"(MASK ^ {parse_unary()})"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            if token not in pins:
                raise ValueError(f"unknown pin {token} in {expression}")
            value = f"v[{pins.index(token)}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    body = parse_or()
    return eval(f"lambda v, MASK: {body}")


# Structural Verilog netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"cone_copy: no module {top} in {path}")
    end = text.index("endmodule", start.end())
    tokens = TOKEN.findall(text[start.end():end])
    netlist = Netlist()
    position = tokens.index(";") + 1

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def read_range(index):
        if tokens[index] == "[":
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            return (msb, lsb), index + 5
        return None, index

    def read_expression(index):
        # Returns a list of bit names, most significant first
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = read_expression(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], index + 1
        base_name = name(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == ":":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                step = -1 if msb >= lsb else 1
                return [f"{base_name}[{bit}]" for bit in range(msb, lsb + step, step)], index + 5
            return [f"{base_name}[{tokens[index + 1]}]"], index + 3
        if base_name in netlist.ranges:
            msb, lsb = netlist.ranges[base_name]
            step = -1 if msb >= lsb else 1
            return [f"{base_name}[{bit}]" for bit in range(msb, lsb + step, step)], index
        return [base_name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire"):
            bus, position = read_range(position + 1)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    net_name = name(tokens[position])
                    if bus:
                        netlist.ranges[net_name] = bus
                    if token != "wire":
                        netlist.ports[net_name] = (token, bus)
                position += 1
            position += 1
        elif token == "assign":
            left, position = read_expression(position + 1)
            right, position = read_expression(position + 1)
            netlist.assigns.extend(zip(left, right))
            position += 1
        else:
            master = name(token)
            instance = name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = name(tokens[position + 1])
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = read_expression(position)
                    pins[pin] = bits
                position += 1
            netlist.instances[instance] = (master, pins)
            position += 2
    return netlist


def port_bits(netlist, direction):
    bits = []
    for port, (kind, bus) in netlist.ports.items():
        if kind != direction:
            continue
        if bus:
            msb, lsb = bus
            step = -1 if msb >= lsb else 1
            bits.extend(f"{port}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(port)
    return bits


def is_output(cell, pin):
    return pin.split("[")[0] in cell.outputs


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Pins of an instance, expanded to one bit each
def expand_pins(cell, pins):
    expanded = {}
    for pin, bits in pins.items():
        if len(bits) == 1 and pin not in cell.buses:
            expanded[pin] = bits[0]
        else:
            msb, lsb = cell.buses.get(pin, (len(bits) - 1, 0))
            step = -1 if msb >= lsb else 1
            for bit, net in zip(range(msb, lsb + step, step), bits):
                expanded[f"{pin}[{bit}]"] = net
    return expanded


class Design:
    """One netlist as a graph of one-bit nets, with sources and sinks named across netlists."""

    def __init__(self, netlist, cells, constant_inputs):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.sinks = {}
        self.gates = []
        self.alias = {}
        self.pins = {}
        self.constant_inputs = constant_inputs
        self.cuts = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                sys.exit(f"cone_copy: no liberty cell {master} for {instance}")
            expanded = {pin: self.resolve(net) for pin, net in expand_pins(cell, pins).items()}
            self.pins[instance] = expanded
            for pin, net in expanded.items():
                if is_output(cell, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            if cell.kind == "logic" and cell.outputs:
                self.gates.append(instance)
            elif cell.kind == "flop":
                register = register_name(instance)
                for pin, net in expanded.items():
                    if pin in cell.outputs:
                        inverted = "IQN" in (cell.outputs[pin] or "") or pin.endswith("N")
                        self.sources[net] = (("register", register), inverted)
                if "D" in expanded:
                    self.sinks[("register", register)] = expanded["D"]
            elif cell.kind == "gate":
                for pin, net in expanded.items():
                    if pin in cell.outputs:
                        self.sources[net] = (("clock", instance), False)
                if "ENA" in expanded:
                    self.sinks[("enable", instance)] = expanded["ENA"]
            elif cell.kind == "box":
                for pin, net in expanded.items():
                    if is_output(cell, pin):
                        self.sources[net] = (("box", instance, pin), False)
                    elif not re.match(r"(clk|rclk|wclk|CLK)$", pin):
                        self.sinks[("box", instance, pin)] = net
        for bit in port_bits(netlist, "input"):
            self.sources[bit] = (("port", bit), False)
        for bit in port_bits(netlist, "output"):
            self.sinks[("port", bit)] = self.resolve(bit)
        self.order_gates()

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def order_gates(self):
        produced = set(self.sources) | {"1'b0", "1'b1"}
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for instance in self.gates:
            cell = self.cells[self.netlist.instances[instance][0]]
            inputs = {self.pins[instance][pin] for pin in cell.inputs if pin in self.pins[instance]}
            count = 0
            for net in inputs:
                if net not in produced and net in self.driver:
                    waiting[net].append(instance)
                    count += 1
            missing[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            cell = self.cells[self.netlist.instances[instance][0]]
            for pin in cell.outputs:
                net = self.pins[instance].get(pin)
                for follower in waiting.pop(net, []):
                    missing[follower] -= 1
                    if missing[follower] == 0:
                        ready.append(follower)
        if len(order) != len(self.gates):
            sys.exit(f"cone_copy: {len(self.gates) - len(order)} gates sit on a combinational loop")
        self.gates = order

    def port_buffer_output(self, port):
        # Take the net behind the port's own buffer, because every port must meet a buffer before any logic
        for instance, pins in self.pins.items():
            cell = self.cells.get(self.netlist.instances[instance][0])
            if cell is None or cell.kind != "logic" or len(cell.inputs) != 1:
                continue
            if list(cell.outputs.values()) == [cell.inputs[0]] and pins.get(cell.inputs[0]) == port:
                return pins[list(cell.outputs)[0]]
        return port

    def buffer_root(self, net):
        # Walk back over plain buffers to the net that the logic drives. Stop at the output of a port's
        # own buffer, because every port must meet a buffer before any logic.
        while net in self.driver:
            instance, _ = self.driver[net]
            master = self.netlist.instances[instance][0]
            cell = self.cells[master]
            if cell.kind != "logic" or len(cell.inputs) != 1 or list(cell.outputs.values()) != [cell.inputs[0]]:
                break
            upstream = self.pins[instance][cell.inputs[0]]
            if upstream not in self.driver:
                break
            net = upstream
        return net

    def simulate(self, stimulus, width):
        mask = (1 << width) - 1
        values = {"1'b0": 0, "1'b1": mask}
        cuts = self.cuts
        for net, (key, inverted) in self.sources.items():
            value = self.constant_inputs.get(key[1], None) if key[0] == "port" else None
            if value is None:
                value = stimulus(key)
            values[net] = (mask ^ value) if inverted else value
        for instance in self.gates:
            cell = self.cells[self.netlist.instances[instance][0]]
            pins = self.pins[instance]
            inputs = [values.get(pins.get(pin), 0) for pin in cell.inputs]
            for pin, function in cell.compiled.items():
                net = pins.get(pin)
                if net is not None:
                    values[net] = stimulus(cuts[net]) if net in cuts else function(inputs, mask)
        return values


# Correlated random values, so that wide compares of buses with the same bit numbers match often
def make_stimulus(seed, width, mode):
    generator = random.Random(seed)
    base = [generator.getrandbits(width) for _ in range(64)]
    cache = {}

    def bit_index(key):
        match = re.search(r"\[(\d+)\]$", key[-1])
        return int(match.group(1)) if match else None

    def stimulus(key):
        if key in cache:
            return cache[key]
        own = random.Random(hashlib.blake2b(repr((seed, key)).encode(), digest_size=8).digest())
        value = own.getrandbits(width)
        index = bit_index(key)
        if mode > 0 and index is not None:
            keep = (1 << width) - 1
            for _ in range(mode):
                keep &= own.getrandbits(width)
            value = (base[index % 64] & ~keep) | (value & keep)
        elif mode < 0:
            sparse = (1 << width) - 1
            for _ in range(-mode):
                sparse &= own.getrandbits(width)
            value = sparse
        cache[key] = value
        return value

    return stimulus


def signatures(design, rounds, width, settle=(), binds=(), forced=None):
    # Settled registers take the value of their data input from a first pass, so that a register can
    # hold a word that the logic before it encodes. A bound bus copies another one in three patterns of four.
    result = defaultdict(int)
    for seed, mode in rounds:
        stimulus = make_stimulus(seed, width, mode)
        settled = {}
        if settle:
            first = design.simulate(lambda key: forced[key] if forced and key in forced else stimulus(key), width)
            for key, net in design.sinks.items():
                if key[0] == "register" and re.sub(r"\[\d+\]$", "", key[1]) in settle:
                    settled[key] = first.get(net, 0)
        chooser = random.Random(seed * 7919)
        agree = chooser.getrandbits(width) | chooser.getrandbits(width)

        def bound(key, stimulus=stimulus, settled=settled, agree=agree):
            if forced and key in forced:
                return forced[key]
            if key in settled:
                return settled[key]
            match = re.match(r"(.*)\[(\d+)\]$", key[-1])
            if match:
                for destination, source in binds:
                    if key[:-1] != destination[0] or match.group(1) != destination[1]:
                        continue
                    index = int(match.group(2))
                    if destination[2] is not None and not destination[2] <= index <= destination[3]:
                        continue
                    offset = 0 if destination[2] is None else source[2] - destination[2]
                    copied = bound(source[0] + (f"{source[1]}[{index + offset}]",))
                    return (copied & agree) | (stimulus(key) & ~agree)
            if forced and (key[-1], "bias") in forced:
                return stimulus(key) | stimulus(key + ("bias",)) | stimulus(key + ("more",))
            return stimulus(key)

        values = design.simulate(bound, width)
        for net, value in values.items():
            result[net] = (result[net] << width) | value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report")
    parser.add_argument("--words", type=int, default=4096)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--constant", action="append", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--split", action="append", default=[],
                        help="register whose data input is a factor of the signal that gates the change")
    parser.add_argument("--split-not", action="append", default=[],
                        help="register whose inverted data input is a factor of that signal")
    parser.add_argument("--clock", default="clk", help="clock port of new registers")
    parser.add_argument("--flop-master", default="SDFHx1_ASAP7_75t_R", help="scan flop for new registers")
    parser.add_argument("--ignore-port", action="append", default=[], help="output port that is not compared")
    parser.add_argument("--split-reset", help="input port of the synchronous reset, active low")
    parser.add_argument("--cell-suffix", default="ASAP7_75t_R", help="library suffix of the cells that the split adds")
    parser.add_argument("--bias", action="append", default=[],
                        help="register bit that is mostly high, as NAME or NAME[INDEX]")
    parser.add_argument("--settle", action="append", default=[],
                        help="register bus that takes the value of its data input")
    parser.add_argument("--bind", action="append", default=[],
                        help="KIND:NAME[:PIN]=KIND:NAME[:PIN], a source bus that mostly copies another")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for cell in cells.values():
        cell.compiled = {}
        if cell.kind == "logic":
            for pin, function in cell.outputs.items():
                cell.compiled[pin] = compile_function(function, cell.inputs)
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = 0 if value == "0" else -1

    print(f"cone_copy: reading {arguments.start} and {arguments.target}", flush=True)
    start = Design(read_netlist(arguments.start, arguments.top), cells, constants)
    target = Design(read_netlist(arguments.target, arguments.top), cells, constants)
    width = arguments.words
    for design in (start, target):
        design.constant_inputs = {port: (value & ((1 << width) - 1)) for port, value in constants.items()}

    # Simulate both on the same values: random, correlated buses, sparse ones
    rounds = [(1, 0), (2, 3), (3, 5), (4, 7), (5, -3), (6, 0), (7, 4), (8, 6)]
    print(f"cone_copy: simulating {len(rounds)} rounds of {width} patterns", flush=True)

    def bus(text):
        # KIND:NAME[:PIN], with an optional bit range [LOW-HIGH] on the last word
        words = text.split(":")
        match = re.match(r"(.*)\[(\d+)-(\d+)\]$", words[-1])
        if match:
            return tuple(words[:-1]), match.group(1), int(match.group(2)), int(match.group(3))
        return tuple(words[:-1]), words[-1], None, None

    binds = [tuple(bus(side) for side in item.split("=")) for item in arguments.bind]
    biased = {(name, "bias"): 0 for name in arguments.bias}
    hints = dict(settle=set(arguments.settle), binds=binds, forced=biased)
    start_values = signatures(start, rounds, width, **hints)
    target_values = signatures(target, rounds, width, **hints)

    total = len(rounds) * width
    full = (1 << total) - 1

    # Start nets by signature, clock and constant nets left out. Prefer a net that logic drives, then a
    # buffered copy, then an input port, whose net has no hold buffers.
    clock_nets = {net for net, (key, _) in start.sources.items() if key[0] == "clock"}

    def rank(net):
        driver = start.driver.get(net)
        if driver is None:
            return 2
        return 1 if re.match(r"(BUF|HB|CLKBUF)", start.netlist.instances[driver[0]][0]) else 0

    by_signature = {}
    for net, value in start_values.items():
        if net in clock_nets or net.startswith("1'b"):
            continue
        if value not in by_signature or rank(net) < by_signature[value][0]:
            by_signature[value] = (rank(net), net)

    new_instances = []
    new_nets = []
    counter = [0]

    def add_cell(master, connections, origin, output_pin):
        counter[0] += 1
        name = f"{arguments.prefix}_cell_{counter[0]}"
        net_name = f"{arguments.prefix}_net_{counter[0]}"
        new_nets.append(net_name)
        connections = dict(connections)
        connections[output_pin] = net_name
        new_instances.append((name, master, connections, origin))
        return net_name

    # A copied gate with constant inputs becomes a constant, a wire, an inverter, or keeps tie cells
    def fold(cell, out_pin, connections, origin):
        constant = {pin: net for pin, net in connections.items() if net in ("1'b0", "1'b1")}
        if not constant:
            return add_cell(cell.name, connections, origin, out_pin)
        free = [pin for pin in cell.inputs if pin not in constant]
        table = []
        for row in range(1 << len(free)):
            inputs = []
            for pin in cell.inputs:
                if pin in constant:
                    inputs.append(1 if constant[pin] == "1'b1" else 0)
                else:
                    inputs.append((row >> free.index(pin)) & 1)
            table.append(cell.compiled[out_pin](inputs, 1) & 1)
        if all(bit == table[0] for bit in table):
            return "1'b1" if table[0] else "1'b0"
        for index, pin in enumerate(free):
            column = [(row >> index) & 1 for row in range(1 << len(free))]
            if table == column:
                return connections[pin]
            if table == [1 - bit for bit in column]:
                return add_cell(f"INVx1_{arguments.cell_suffix}", {"A": connections[pin]}, origin, "Y")
        for pin, net in constant.items():
            connections[pin] = tie(net)
        return add_cell(cell.name, connections, origin, out_pin)

    ties = {}

    def tie(level):
        if level not in ties:
            master = "TIEHIx1" if level == "1'b1" else "TIELOx1"
            ties[level] = add_cell(f"{master}_{arguments.cell_suffix}", {}, "tie", "H" if level == "1'b1" else "L")
        return ties[level]

    # Copy a target cone gate by gate down to nets that the start netlist has
    def copier(values, fixed):
        mapped = dict(fixed)
        mapped.update(flop_outputs)

        def copy(net):
            if net in mapped:
                return mapped[net]
            value = values.get(net)
            if net in ("1'b0", "1'b1"):
                return net
            if value in by_signature:
                mapped[net] = by_signature[value][1]
                return mapped[net]
            if value == 0 or value == full:
                mapped[net] = "1'b0" if value == 0 else "1'b1"
                return mapped[net]
            driver = target.driver.get(net)
            if driver is None or driver[0] not in target.gates:
                sys.exit(f"cone_copy: target net {net} has no match and no gate to copy")
            instance, out_pin = driver
            master = target.netlist.instances[instance][0]
            cell = cells[master]
            connections = {}
            for pin in cell.inputs:
                source = target.pins[instance].get(pin)
                if source is not None:
                    connections[pin] = copy(source)
            mapped[net] = fold(cell, out_pin, connections, instance)
            return mapped[net]

        return copy

    # Scan ports are wired after synthesis, so only the start drives them
    for design in (start, target):
        for key in [key for key in design.sinks if key[0] == "port"
                    and re.sub(r"\[\d+\]$", "", key[1]) in arguments.ignore_port]:
            del design.sinks[key]
    # New registers get a scan flop each, on the free-running clock; their outputs are new nets
    new_registers = sorted(key for key in target.sinks if key not in start.sinks)
    for key in new_registers:
        if key[0] != "register":
            sys.exit(f"cone_copy: the start netlist has no {key}")
    flops = []
    flop_outputs = {}
    for key in new_registers:
        for instance, (master, _) in target.netlist.instances.items():
            if cells[master].kind == "flop" and register_name(instance) == key[1]:
                break
        pins = target.pins[instance]
        if pins.get("CLK") != arguments.clock:
            sys.exit(f"cone_copy: new register {instance} is not on the clock {arguments.clock}")
        counter[0] += 1
        output = f"{arguments.prefix}_flop_{counter[0]}"
        new_nets.append(output)
        flop_outputs[pins["QN"]] = output
        flops.append([instance, arguments.flop_master, output, None])
    lost = sorted(key for key in start.sinks if key not in target.sinks and key[0] != "port")
    common = sorted(key for key in target.sinks if key in start.sinks)
    reconnect = []

    if not arguments.split:
        # Whole cones of every sink that differs
        changed = [key for key in common if start_values.get(start.sinks[key]) != target_values.get(target.sinks[key])]
        print(f"cone_copy: {len(changed)} sinks differ, {len(lost)} start sinks have no target", flush=True)
        copy = copier(target_values, {})
        for key in changed:
            reconnect.append((key, start.sinks[key], copy(target.sinks[key])))
        for flop in flops:
            flop[3] = copy(target.pins[flop[0]]["D"])
    else:
        # The change is gated by one signal, built in the start netlist from the data inputs of registers:
        # every sink then takes its old net while the signal is low and a copied cone while it is high
        positive = [start.buffer_root(start.sinks[("register", name)]) for name in arguments.split]
        negative = [start.buffer_root(start.sinks[("register", name)]) for name in arguments.split_not]
        signal = full
        for net in positive:
            signal &= start_values[net]
        for net in negative:
            signal &= full ^ start_values[net]
        candidates = [net for net, value in target_values.items() if value == signal and net in target.driver]
        if not candidates or signal == 0:
            sys.exit("cone_copy: the target netlist has no net that equals the split signal")
        split_net = target.buffer_root(candidates[0])
        if bin(signal).count("1") < 256:
            sys.exit(f"cone_copy: the split signal is high in {bin(signal).count('1')} patterns only; bias the sources")
        print(f"cone_copy: split signal is target net {split_net}, high in {bin(signal).count('1')} of {total} patterns",
              flush=True)
        # Force every copy of the signal in the target, and of its complement
        cuts = {}
        for net, value in target_values.items():
            if net in target.driver and value == signal:
                cuts[net] = ("split",)
            elif net in target.driver and value == full ^ signal:
                cuts[net] = ("split", "not")
        forced = {}
        for level in (0, 1):
            target.cuts = cuts
            ones = (1 << width) - 1
            levels = {("split",): level * ones, ("split", "not"): (1 - level) * ones}
            forced[level] = signatures(target, rounds, width, settle=hints["settle"], binds=binds,
                                       forced={**biased, **levels})
            target.cuts = {}
        unsplit = [key for key in common if forced[0].get(target.sinks[key]) != start_values.get(start.sinks[key])]
        changed = [key for key in common
                   if key not in unsplit and forced[1].get(target.sinks[key]) != start_values.get(start.sinks[key])]
        print(f"cone_copy: {len(cuts)} target nets carry the split signal; {len(changed)} sinks differ with it high, "
              f"{len(unsplit)} with it low (copied whole), {len(lost)} start sinks have no target", flush=True)

        # Split signal and its complement
        library = arguments.cell_suffix
        if len(positive) == 1 and not negative:
            high = positive[0]
        else:
            inverted = [add_cell(f"INVx1_{library}", {"A": net}, "split", "Y") for net in positive]
            high = add_cell(f"NOR{len(inverted) + len(negative)}x1_{library}",
                            dict(zip("ABCDE", inverted + negative)), "split", "Y")
        low = add_cell(f"INVx2_{library}", {"A": high}, "split", "Y")
        whole = copier(target_values, {})
        for key in unsplit:
            if target_values[target.sinks[key]] == start_values[start.sinks[key]]:
                continue
            before = len(new_instances)
            reconnect.append((key, start.sinks[key], whole(target.sinks[key])))
            print(f"cone_copy: {' '.join(key)} copied whole, {len(new_instances) - before} cells", flush=True)
        copy = copier(forced[1], {net: ("1'b1" if len(kind) == 1 else "1'b0") for net, kind in cuts.items()})

        # While the select is high only those patterns count: take a start net that agrees on them. Registers
        # with a synchronous reset may use the signal gated by the reset, so that their old input keeps the reset.
        selects = [(signal, high, low)]
        if arguments.split_reset:
            reset_net = start.port_buffer_output(arguments.split_reset)
            reset_value = start_values[reset_net]
            gated = add_cell(f"AND2x2_{library}", {"A": high, "B": reset_net}, "split", "Y")
            selects.append((signal & reset_value, gated, None))
        tables = []
        for mask, _, _ in selects:
            table = {}
            for net, value in sorted(start_values.items(), key=lambda item: rank(item[0])):
                if net in clock_nets or net.startswith("1'b"):
                    continue
                table.setdefault(value & mask, net)
                table.setdefault((full ^ value) & mask, ("not", net))
            tables.append(table)
        inverters = {}
        complements = {}

        def complement(net):
            if net not in complements:
                complements[net] = add_cell(f"INVx1_{library}", {"A": net}, "split", "Y")
            return complements[net]

        for key in changed:
            old = start.sinks[key]
            before = len(new_instances)
            target_value = target_values[target.sinks[key]]
            old_value = start_values[old]
            choice = None
            for (mask, select, select_low), table in zip(selects, tables):
                if (target_value ^ old_value) & ~mask & full:
                    continue
                wanted = target_value & mask
                if wanted == 0:
                    choice = ("1'b0", select, select_low)
                elif wanted == mask:
                    choice = ("1'b1", select, select_low)
                elif wanted in table and table[wanted] != old:
                    value = table[wanted]
                    if isinstance(value, tuple):
                        if value[1] not in inverters:
                            inverters[value[1]] = add_cell(f"INVx1_{library}", {"A": value[1]}, "split", "Y")
                        value = inverters[value[1]]
                    choice = (value, select, select_low)
                if choice:
                    break
            if choice is None:
                choice = (copy(target.sinks[key]), high, low)
            value, select, select_low = choice
            if len(new_instances) - before > 3:
                print(f"cone_copy: {' '.join(key)} takes {len(new_instances) - before} copied cells", flush=True)
            if value == "1'b0":
                net = add_cell(f"AND2x2_{library}", {"A": old, "B": select_low or complement(select)}, "split", "Y")
            elif value == "1'b1":
                net = add_cell(f"OR2x2_{library}", {"A": old, "B": select}, "split", "Y")
            else:
                net = add_cell(f"AO22x1_{library}", {"A1": select, "A2": value, "B1": select_low or complement(select),
                                                     "B2": old}, "split", "Y")
            reconnect.append((key, old, net))

        # Data of the new registers: the split signal itself, gated by the reset, or a copied cone
        for flop in flops:
            value = target_values[target.pins[flop[0]]["D"]]
            if value == signal:
                flop[3] = high
            elif arguments.split_reset and value == signal & reset_value:
                flop[3] = gated
            else:
                flop[3] = whole(target.pins[flop[0]]["D"])
        if any("1'b" in net for _, _, connections, _ in new_instances for net in connections.values()):
            sys.exit("cone_copy: a copied cell has a constant input; tie cells are not made here")

    # Check the patch by simulating the patched start netlist
    patched = start.netlist
    for name, master, connections, _ in new_instances:
        patched.instances[name] = (master, {pin: [net] for pin, net in connections.items()})
    for name, master, output, data in flops:
        patched.instances[name] = (master, {"D": [data], "QN": [output]})
    sink_pins = {}
    for instance, pins in start.pins.items():
        master = start.netlist.instances[instance][0]
        cell = cells[master]
        for pin, net in pins.items():
            key = None
            if cell.kind == "flop" and pin == "D":
                key = ("register", register_name(instance))
            elif cell.kind == "gate" and pin == "ENA":
                key = ("enable", instance)
            elif cell.kind == "box" and ("box", instance, pin) in start.sinks:
                key = ("box", instance, pin)
            if key is not None:
                sink_pins[key] = (instance, pin)
    edits = []
    port_edits = []
    for key, old_net, new_net in reconnect:
        if key[0] == "port":
            port_edits.append((key[1], old_net, new_net))
            patched.assigns = [(left, right) for left, right in patched.assigns if left != key[1]]
            patched.assigns.append((key[1], new_net))
            continue
        instance, pin = sink_pins[key]
        edits.append((instance, pin, old_net, new_net))
        master, pins = patched.instances[instance]
        cell = cells[master]
        if pin in pins:
            pins[pin] = [new_net]
        else:
            base, bit = re.match(r"(\w+)\[(\d+)\]", pin).groups()
            msb, lsb = cell.buses.get(base, (len(pins[base]) - 1, 0))
            bits = list(pins[base])
            bits[msb - int(bit) if msb >= lsb else int(bit) - msb] = new_net
            pins[base] = bits

    # Sweep start gates that drive nothing now
    check = Design(patched, cells, start.constant_inputs)
    removed = []
    while True:
        dead = []
        for instance in check.gates:
            if instance.startswith(f"{arguments.prefix}_cell_"):
                continue
            outputs = [net for pin, net in check.pins[instance].items() if pin in cells[check.netlist.instances[instance][0]].outputs]
            port_nets = set(port_bits(patched, "output")) | {right for left, right in patched.assigns}
            if all(not check.loads.get(net) and net not in port_nets for net in outputs):
                dead.append(instance)
        if not dead:
            break
        for instance in dead:
            del patched.instances[instance]
            removed.append(instance)
        check = Design(patched, cells, start.constant_inputs)
    check_values = signatures(check, rounds, width, **hints)
    failed = [key for key, net in target.sinks.items() if check_values.get(check.sinks.get(key)) != target_values.get(net)]
    if failed:
        sys.exit(f"cone_copy: the patched netlist still differs at {len(failed)} sinks, first {failed[:5]}")
    print(f"cone_copy: {len(new_instances)} cells and {len(flops)} registers added, {len(removed)} cells removed, "
          f"{len(edits) + len(port_edits)} sinks reconnected; every sink matches the target", flush=True)

    # Database edits
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/cone_copy.py from\n")
        out.write(f"#   start  {arguments.start}\n#   target {arguments.target}\n")
        out.write(f"set eco_added_cells {{{' '.join(name for name, _, _, _ in new_instances)}}}\n")
        out.write(f"set eco_added_flops {{{' '.join('{' + flop[0] + '}' for flop in flops)}}}\n")
        out.write(f"set eco_removed_cells {{{' '.join('{' + name + '}' for name in removed)}}}\n")
        out.write("\n# Create the copied nets and cells\n")
        for net in new_nets:
            out.write(f"eco_net_create {{{net}}}\n")
        for name, master, connections, origin in new_instances:
            out.write(f"eco_cell_create {{{name}}} {master} {{{' '.join('{' + pin + ' ' + net + '}' for pin, net in connections.items())}}}\n")
        out.write("\n# Create the new registers, clock and scan chain to follow\n")
        for name, master, output, data in flops:
            out.write(f"eco_flop_create {{{name}}} {master} {{{output}}} {{{data}}}\n")
        out.write("\n# Move each changed sink to its new cone\n")
        for instance, pin, old_net, new_net in edits:
            out.write(f"eco_sink_move {{{instance}}} {{{pin}}} {{{old_net}}} {{{new_net}}}\n")
        for port, old_net, new_net in port_edits:
            out.write(f"eco_port_move {{{port}}} {{{old_net}}} {{{new_net}}}\n")
        out.write("\n# Remove the cells that drive nothing now\n")
        for name in removed:
            out.write(f"eco_cell_remove {{{name}}}\n")

    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(f"changed sinks\t{len(changed)}\n")
            for key in changed:
                out.write(f"  {' '.join(key)}\n")
            out.write(f"added cells\t{len(new_instances)}\n")
            for name, master, connections, origin in new_instances:
                out.write(f"  {name}\t{master}\tfrom {origin}\n")
            out.write(f"removed cells\t{len(removed)}\n")
            for name in removed:
                out.write(f"  {name}\n")
            out.write(f"start sinks without target\t{len(lost)}\n")
            for key in lost:
                out.write(f"  {' '.join(key)}\n")


if __name__ == "__main__":
    main()
