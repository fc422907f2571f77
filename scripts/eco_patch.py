#!/usr/bin/env python3
"""Functional patch from a layout netlist to a changed netlist."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time

import eco_points
from collections import defaultdict


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty: pin directions, functions and sequential cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.bus_width = {}
        self.directions = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()
        self.state_names = set()
        self.next_state = None
        self.macro = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells):
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    buses = {}
    pending_bus = None
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)
            if match:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
                pin = None
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", text)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                    if match.group(1) == "bus":
                        pending_bus = pin
                elif re.match(r"ff\s*\(", text) or re.match(r"latch\s*\(", text):
                    cell.sequential = True
                    names = re.findall(r"\w+", text.split("(", 1)[1].split(")")[0])
                    cell.state_names.update(names)
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.clock_gate = True
                    cell.sequential = True
                elif text.startswith("statetable"):
                    cell.sequential = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cell.outputs[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", text) or re.match(r"clock_gate_clock_pin\s*:\s*true", text):
                        cell.clock_pins.add(pin)
                    match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", text)
                    if match and pending_bus == pin:
                        cell.bus_width[pin] = buses.get(match.group(1), 0)
                else:
                    match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cell.next_state = match.group(1)
                    match = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cell.clock_pins.update(re.findall(r"\w+", match.group(1)))
            match = re.match(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
            if match:
                buses["__type__"] = match.group(1)
            match = re.match(r"bit_width\s*:\s*(\d+)", text)
            if match and "__type__" in buses:
                buses[buses["__type__"]] = int(match.group(1))
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
                pending_bus = None
            if cell is not None and depth <= cell_depth:
                finish_cell(cell)
                cell = None


def finish_cell(cell):
    if cell.name.startswith("fake"):
        cell.macro = True
    for pin, direction in cell.directions.items():
        if direction == "input" and pin not in cell.inputs:
            cell.inputs.append(pin)
    # Internal pins of a clock gate's statetable are no outputs
    cell.outputs = {pin: function for pin, function in cell.outputs.items()
                    if cell.directions.get(pin) == "output"}


# Boolean functions of Liberty

def tokenize_function(text):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)


def parse_function(text):
    """Parse a Liberty function into a tree of tuples."""
    tokens = tokenize_function(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and token not in ("+", "|", "^", ")"):
                node = ("and", node, primary())
            else:
                return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return tree


def function_pins(tree, pins):
    if tree[0] == "pin":
        pins.append(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            function_pins(child, pins)
    return pins


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt_expression(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_expression(tree[1], names)} {smt_expression(tree[2], names)})"


# Structural Verilog of one flat module

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        self.assigns = []
        self.physical = 0
        self.read(path)

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            return token[1:]
        return token

    def expand(self, text):
        """Net references of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            inner = text[1:text.rindex("}")]
            items = []
            for part in split_top(inner):
                items.extend(self.expand(part))
            return items
        match = re.match(r"^(\d+)'([bh])([0-9a-fA-FxzXZ_]+)$", text)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), 2 if match.group(2) == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        match = re.match(rf"^({IDENTIFIER})\s*(\[(\d+)(?::(\d+))?\])?$", text)
        if not match:
            raise ValueError(f"{self.path}: cannot read connection '{text}'")
        base = self.name(match.group(1))
        if match.group(2) is None:
            width = self.widths.get(base)
            if width is None:
                return [base]
            high, low = width
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        high = int(match.group(3))
        low = int(match.group(4)) if match.group(4) is not None else high
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = split_statements(text)
        self.widths = {}
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("module", "endmodule"):
                continue
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"^(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
                names = [self.name(item.strip()) for item in re.findall(IDENTIFIER, match.group(5))]
                for name in names:
                    if match.group(2):
                        self.widths[name] = (int(match.group(3)), int(match.group(4)))
                    bits = self.expand(name) if match.group(2) else [name]
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
                    elif keyword == "inout":
                        raise ValueError(f"{path}: inout port {name}")
                continue
            if keyword == "assign":
                match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
                left = self.expand(match.group(1))
                right = self.expand(match.group(2))
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of unequal widths: {statement[:80]}")
                self.assigns.extend(zip(left, right))
                continue
            match = re.match(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                raise ValueError(f"{path}: cannot read statement '{statement[:80]}'")
            master = match.group(1)
            instance = self.name(match.group(2))
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3), flags=re.S):
                pins[pin] = self.expand(connection)
            # Taps, fillers and decap cells have no signal pins
            if not any(pins.values()):
                self.physical += 1
                continue
            self.instances[instance] = (master, pins)
            self.order.append(instance)


def split_statements(text):
    statements = []
    current = []
    in_escape = False
    for character in text:
        if in_escape:
            current.append(character)
            if character.isspace():
                in_escape = False
            continue
        if character == "\\":
            in_escape = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    statements.append("".join(current))
    return statements


def split_top(text):
    parts = []
    depth = 0
    current = []
    in_escape = False
    for character in text:
        if in_escape:
            current.append(character)
            if character.isspace():
                in_escape = False
            continue
        if character == "\\":
            in_escape = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(character)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def register_key(instance):
    """Registers pair by name, without the suffix that tells their kind."""
    return instance.split("$", 1)[0]


# Shared graph of functions over the registers, ports and macro outputs

CONST0 = 0
CONST1 = 1

# Raised whenever the numbering of functions changes, which voids saved merges
GRAPH_VERSION = 2


class Graph:
    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.nodes = [("const", 0), ("const", 1)]
        self.signature = [0, self.mask]
        self.table = {}
        self.free = {}
        self.inverse_of = {}

    def free_variable(self, name):
        node = self.free.get(name)
        if node is None:
            node = len(self.nodes)
            self.nodes.append(("free", name))
            self.signature.append(self.random_word(name))
            self.free[name] = node
        return node

    def random_word(self, name):
        # Uniform words and words biased towards 0 or 1, so that rare
        # conjunctions and equalities of several registers are reached too
        generator = random.Random(f"{self.seed}:{name}")
        chunk = 256
        value = 0
        for index in range(self.width // chunk):
            kind = generator.choice((0, 0, 1, 2, 3, 4))
            word = generator.getrandbits(chunk)
            if kind == 1:
                for _ in range(2):
                    word &= generator.getrandbits(chunk)
            elif kind == 2:
                for _ in range(2):
                    word |= generator.getrandbits(chunk)
            elif kind == 3:
                for _ in range(4):
                    word &= generator.getrandbits(chunk)
            elif kind == 4:
                for _ in range(4):
                    word |= generator.getrandbits(chunk)
            value |= word << (index * chunk)
        return value

    def resimulate(self, vectors, trees):
        """Append one word per vector, each a counterexample of the solver."""
        extra = len(vectors)
        width = self.width + extra
        mask = (1 << width) - 1
        generator = random.Random(f"{self.seed}:vectors:{self.width}")
        for node, kind in enumerate(self.nodes):
            if kind[0] == "const":
                self.signature[node] = mask if kind[1] else 0
            elif kind[0] == "free":
                word = self.signature[node] & self.mask
                for index, vector in enumerate(vectors):
                    bit = vector.get(node)
                    if bit is None:
                        bit = generator.getrandbits(1)
                    word |= bit << (self.width + index)
                self.signature[node] = word
            else:
                _, function, pins, inputs = kind
                tree = trees.get(function)
                if tree is None:
                    tree = trees[function] = parse_function(function)
                values = {pin: self.signature[item] for pin, item in zip(pins, inputs)}
                self.signature[node] = evaluate(tree, values, mask)
        self.width = width
        self.mask = mask

    def gate(self, function, tree, pins, inputs):
        """Node of a cell output; inputs maps each pin to a node."""
        values = {pin: self.signature[inputs[pin]] for pin in pins}
        signature = evaluate(tree, values, self.mask)
        if signature == 0 and self.constant(tree, pins, inputs, 0):
            return CONST0
        if signature == self.mask and self.constant(tree, pins, inputs, 1):
            return CONST1
        # Buffers pass their input, inverters of inverters their input's input
        if len(pins) == 1:
            only = inputs[pins[0]]
            if signature == self.signature[only] and evaluate(tree, {pins[0]: 1}, 1) == 1 and evaluate(tree, {pins[0]: 0}, 1) == 0:
                return only
            if evaluate(tree, {pins[0]: 1}, 1) == 0 and evaluate(tree, {pins[0]: 0}, 1) == 1:
                if only in self.inverse_of:
                    return self.inverse_of[only]
        key = self.canonical_key(tree, pins, inputs)
        node = self.table.get(key)
        if node is None:
            node = len(self.nodes)
            self.nodes.append(("gate", function, tuple(pins), tuple(inputs[pin] for pin in pins)))
            self.signature.append(signature)
            self.table[key] = node
            if len(pins) == 1 and evaluate(tree, {pins[0]: 1}, 1) == 0 and evaluate(tree, {pins[0]: 0}, 1) == 1:
                self.inverse_of[node] = inputs[pins[0]]
                self.inverse_of.setdefault(inputs[pins[0]], node)
        return node

    def constant(self, tree, pins, inputs, value):
        """A node is constant only if its truth table over its distinct inputs is."""
        distinct = sorted(set(inputs[pin] for pin in pins))
        if len(distinct) > 12:
            return False
        for row in range(1 << len(distinct)):
            bits = {node: (row >> index) & 1 for index, node in enumerate(distinct)}
            for node in distinct:
                if node in (CONST0, CONST1):
                    bits[node] = node
            if evaluate(tree, {pin: bits[inputs[pin]] for pin in pins}, 1) != value:
                return False
        return True

    def canonical_key(self, tree, pins, inputs):
        # Truth table over the distinct input nodes in ascending order, so
        # that swapped pins and other cells of the same function meet
        distinct = sorted(set(inputs[pin] for pin in pins))
        table = 0
        for row in range(1 << len(distinct)):
            bits = {node: (row >> index) & 1 for index, node in enumerate(distinct)}
            if evaluate(tree, {pin: bits[inputs[pin]] for pin in pins}, 1):
                table |= 1 << row
        return (table, tuple(distinct))


# Reading a netlist into the graph

class Design:
    def __init__(self, netlist, cells, graph, label):
        self.netlist = netlist
        self.cells = cells
        self.graph = graph
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.node_of = {}
        self.node_driver = {}
        self.registers = {}
        self.register_cells = {}
        self.endpoints = {}
        self.clock_nets = set()
        self.position = {}
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.index()

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise ValueError(f"assign loop at {net}")
        return net

    def cell(self, master):
        base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "_ASAP7_75t_L", master)
        cell = self.cells.get(base) or self.cells.get(master)
        if cell is None:
            raise ValueError(f"{self.label}: no Liberty cell for {master}")
        return cell

    def pin_bits(self, cell, pin, nets):
        if len(nets) == 1 and pin not in cell.bus_width:
            return [(pin, nets[0])]
        width = len(nets)
        return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]

    def index(self):
        for instance in self.netlist.order:
            master, pins = self.netlist.instances[instance]
            cell = self.cell(master)
            for pin, nets in pins.items():
                for bit, net in self.pin_bits(cell, pin, nets):
                    net = self.resolve(net)
                    direction = cell.directions.get(pin)
                    if direction == "output":
                        self.driver[net] = (instance, bit)
                    elif direction == "input":
                        self.loads[net].append((instance, bit))
            if cell.sequential and not cell.clock_gate:
                key = register_key(instance)
                if key in self.registers:
                    raise ValueError(f"{self.label}: two registers named {key}")
                self.registers[key] = instance
        for net, loads in list(self.loads.items()):
            for instance, pin in loads:
                master, _ = self.netlist.instances[instance]
                if pin in self.cell(master).clock_pins:
                    self.clock_nets.add(net)

    def build(self, merge=None):
        graph = self.graph
        for port in self.netlist.inputs:
            self.node_of[port] = graph.free_variable(f"port:{port}")
        self.node_of["1'b0"] = CONST0
        self.node_of["1'b1"] = CONST1
        # Register and macro outputs are free; sequential outputs take the
        # register's own variable, complemented where the Liberty says so
        for instance in self.netlist.order:
            master, pins = self.netlist.instances[instance]
            cell = self.cell(master)
            if cell.clock_gate:
                for pin, nets in pins.items():
                    if cell.directions.get(pin) == "output":
                        for _, net in self.pin_bits(cell, pin, nets):
                            self.node_of[self.resolve(net)] = graph.free_variable(f"gclk:{instance}")
            elif cell.sequential:
                state = graph.free_variable(f"reg:{register_key(instance)}")
                for pin, nets in pins.items():
                    function = cell.outputs.get(pin)
                    if function is None:
                        continue
                    tree = parse_function(function)
                    names = function_pins(tree, [])
                    for _, net in self.pin_bits(cell, pin, nets):
                        net = self.resolve(net)
                        if len(names) == 1 and names[0] in cell.state_names:
                            node = state
                            if tree[0] == "not":
                                node = graph.gate("!X", parse_function("!X"), ["X"], {"X": state})
                            self.node_of[net] = node
                        else:
                            raise ValueError(f"{self.label}: output {pin} of {master} is not a state")
            elif cell.macro:
                for pin, nets in pins.items():
                    if cell.directions.get(pin) == "output":
                        for bit, net in self.pin_bits(cell, pin, nets):
                            self.node_of[self.resolve(net)] = graph.free_variable(f"macro:{instance}/{bit}")
        # Gates in topological order from the sources
        pending = {}
        ready = []
        waiting = defaultdict(list)
        gates = []
        for instance in self.netlist.order:
            master, pins = self.netlist.instances[instance]
            cell = self.cell(master)
            if cell.sequential or cell.macro or not cell.outputs:
                continue
            inputs = []
            for pin in cell.inputs:
                for _, net in self.pin_bits(cell, pin, pins.get(pin, [])):
                    inputs.append(self.resolve(net))
            missing = [net for net in inputs if net not in self.node_of]
            pending[instance] = len(set(missing))
            for net in set(missing):
                waiting[net].append(instance)
            if not missing:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            gates.append(instance)
            self.position[instance] = len(gates)
            master, pins = self.netlist.instances[instance]
            cell = self.cell(master)
            inputs = {}
            for pin in cell.inputs:
                nets = pins.get(pin, [])
                if len(nets) != 1:
                    raise ValueError(f"{self.label}: {instance} pin {pin} is unconnected")
                inputs[pin] = self.node_of[self.resolve(nets[0])]
            for pin, function in cell.outputs.items():
                nets = pins.get(pin, [])
                if not nets:
                    continue
                tree = parse_function(function)
                used = sorted(set(function_pins(tree, [])))
                node = self.graph.gate(function, tree, used, {name: inputs[name] for name in used})
                net = self.resolve(nets[0])
                if merge is not None:
                    node = merge(net, node, {name: inputs[name] for name in used})
                self.node_of[net] = node
                self.node_driver.setdefault(node, (instance, pin, net))
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        left = [instance for instance, count in pending.items() if count > 0]
        if left:
            raise ValueError(f"{self.label}: {len(left)} gates are not reached from the sources, "
                             f"such as {left[0]} (a loop or an undriven net)")
        self.gates = gates
        # Endpoints: register inputs, clock gate inputs, macro inputs, outputs
        for instance in self.netlist.order:
            master, pins = self.netlist.instances[instance]
            cell = self.cell(master)
            if not (cell.sequential or cell.macro):
                continue
            if cell.sequential and not cell.clock_gate:
                key = f"reg:{register_key(instance)}"
                # A scan flop is compared on D, with the scan enable taken as off
                compared = ["D"] if "SE" in cell.inputs and "SI" in cell.inputs else \
                    [pin for pin in cell.inputs if pin not in cell.clock_pins]
            elif cell.clock_gate:
                key = f"gclk:{instance}"
                compared = [pin for pin in cell.inputs if pin not in cell.clock_pins]
            else:
                key = f"macro:{instance}"
                compared = [pin for pin in cell.inputs if pin not in cell.clock_pins]
            for pin in compared:
                for bit, net in self.pin_bits(cell, pin, pins.get(pin, [])):
                    net = self.resolve(net)
                    if net not in self.node_of:
                        raise ValueError(f"{self.label}: {instance}/{bit} is undriven")
                    self.endpoints[(key, bit)] = (self.node_of[net], instance, bit, net)
        for port in self.netlist.outputs:
            net = self.resolve(port)
            if net in self.node_of:
                self.endpoints[(f"port:{port}", "")] = (self.node_of[net], None, None, net)
        return gates


# Proofs of equality by the SMT solver, over a cut of the shared graph

class Prover:
    def __init__(self, graph, timeout_ms):
        self.graph = graph
        self.timeout_ms = timeout_ms
        self.trees = {}
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.calls = 0
        self.proved = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def tree(self, function):
        tree = self.trees.get(function)
        if tree is None:
            tree = self.trees[function] = parse_function(function)
        return tree

    def cone(self, roots, limit):
        """Nodes of both cones, the latest formed first, so that the cut falls
        where the two cones meet; beyond the limit the nodes stay free."""
        import heapq
        heap = [-node for node in set(roots)]
        heapq.heapify(heap)
        seen = set(roots)
        expanded = set()
        while heap and len(expanded) < limit:
            node = -heapq.heappop(heap)
            expanded.add(node)
            kind = self.graph.nodes[node]
            if kind[0] == "gate":
                for item in kind[3]:
                    if item not in seen:
                        seen.add(item)
                        heapq.heappush(heap, -item)
        return sorted(seen), expanded

    def read_answer(self):
        text = self.process.stdout.readline()
        depth = text.count("(") - text.count(")")
        while depth > 0:
            line = self.process.stdout.readline()
            text += line
            depth += line.count("(") - line.count(")")
        return text.strip()

    def compare(self, first, second, limit, want_model=False, timeout_ms=None):
        """'equal' only when the solver shows the nodes equal for every input;
        otherwise 'differ' (with the free variables of a counterexample) or 'unknown'."""
        self.calls += 1
        order, expanded = self.cone([first, second], limit)
        lines = ["(push)"]
        if timeout_ms is not None:
            lines.append(f"(set-option :timeout {timeout_ms})")
        for node in order:
            lines.append(f"(declare-const n{node} Bool)")
        for node in order:
            kind = self.graph.nodes[node]
            if kind[0] == "const":
                lines.append(f"(assert (= n{node} {'true' if kind[1] else 'false'}))")
            elif kind[0] == "gate" and node in expanded:
                _, function, pins, inputs = kind
                names = {pin: f"n{item}" for pin, item in zip(pins, inputs)}
                lines.append(f"(assert (= n{node} {smt_expression(self.tree(function), names)}))")
        lines.append(f"(assert (not (= n{first} n{second})))")
        lines.append("(check-sat)")
        self.send("\n".join(lines))
        self.process.stdin.flush()
        answer = self.read_answer()
        model = None
        if answer == "sat" and want_model:
            free = [node for node in order if self.graph.nodes[node][0] == "free"]
            if free:
                self.send("(get-value (" + " ".join(f"n{node}" for node in free) + "))")
                self.process.stdin.flush()
                text = self.read_answer()
                model = {int(node): 1 if value == "true" else 0
                         for node, value in re.findall(r"\(n(\d+)\s+(true|false)\)", text)}
            else:
                model = {}
        self.send("(pop)")
        if timeout_ms is not None:
            self.send(f"(set-option :timeout {self.timeout_ms})")
        if answer not in ("sat", "unsat", "unknown"):
            raise RuntimeError(f"solver answered '{answer}'")
        if answer == "unsat":
            self.proved += 1
            return "equal", None
        if answer == "sat":
            return "differ", model
        return "unknown", None

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def popcount(value):
    return bin(value).count("1")


# The base netlist simulated cell by cell, for rewiring trials


class Rewiring:
    def __init__(self, base, graph):
        self.base = base
        self.graph = graph
        self.value = {net: graph.signature[node] for net, node in base.node_of.items()}
        self.gate_inputs = {}
        self.gate_outputs = {}
        for instance in base.gates:
            master, pins = base.netlist.instances[instance]
            cell = base.cell(master)
            inputs = {pin: base.resolve(pins[pin][0]) for pin in cell.inputs if pins.get(pin)}
            outputs = {pin: base.resolve(pins[pin][0]) for pin in cell.outputs if pins.get(pin)}
            self.gate_inputs[instance] = inputs
            self.gate_outputs[instance] = outputs
        self.trees = {}
        self.override = {}
        self.frozen = set()

    def tree(self, function):
        tree = self.trees.get(function)
        if tree is None:
            tree = self.trees[function] = parse_function(function)
        return tree

    def evaluate_gate(self, instance, values, override):
        master = self.base.netlist.instances[instance][0]
        cell = self.base.cell(master)
        pins = {}
        for pin, net in self.gate_inputs[instance].items():
            key = (instance, pin)
            if key in override:
                pins[pin] = override[key]
            elif key in self.override:
                pins[pin] = self.override[key]
            else:
                pins[pin] = values.get(net, self.value.get(net, 0))
        return {pin: evaluate(self.tree(function), pins, self.graph.mask)
                for pin, function in cell.outputs.items() if pin in self.gate_outputs[instance]}

    def propagate(self, instance, pin, word, net=None):
        """Net values that change when one gate pin, or every load of a net,
        takes a new word."""
        import heapq
        changed = {}
        if net is None:
            override = {(instance, pin): word}
            heap = [(self.base.position[instance], instance)]
            queued = {instance}
        else:
            override = {}
            changed[net] = word
            heap = []
            queued = set()
            for load, _ in self.base.loads.get(net, []):
                if load in self.base.position and load not in queued:
                    queued.add(load)
                    heap.append((self.base.position[load], load))
            heapq.heapify(heap)
        while heap:
            _, gate = heapq.heappop(heap)
            queued.discard(gate)
            for out_pin, result in self.evaluate_gate(gate, changed, override).items():
                net = self.gate_outputs[gate][out_pin]
                if net in self.frozen:
                    continue
                if result == changed.get(net, self.value.get(net)):
                    continue
                changed[net] = result
                for load, _ in self.base.loads.get(net, []):
                    if load in self.base.position and load not in queued:
                        queued.add(load)
                        heapq.heappush(heap, (self.base.position[load], load))
        return changed

    def fanout(self, instance, limit=200000):
        nets = set()
        stack = [instance]
        seen = {instance}
        while stack and len(nets) < limit:
            gate = stack.pop()
            for net in self.gate_outputs.get(gate, {}).values():
                if net in nets:
                    continue
                nets.add(net)
                for load, _ in self.base.loads.get(net, []):
                    if load in self.base.position and load not in seen:
                        seen.add(load)
                        stack.append(load)
        return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-synth", required=True,
                        help="the synthesized netlist from which the base layout was made")
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--candidates", type=int, default=4)
    parser.add_argument("--timeout-ms", type=int, default=2000)
    parser.add_argument("--merge-cone", type=int, default=300)
    parser.add_argument("--endpoint-cone", type=int, default=3000)
    parser.add_argument("--endpoint-timeout-ms", type=int, default=5000)
    parser.add_argument("--name-prefix", default="eco_")
    parser.add_argument("--cache", help="file that keeps the solver's merges for a rerun on the same inputs")
    parser.add_argument("--loose-rewiring", action="store_true",
                        help="keep a rewiring that removes wrong words without making an endpoint right")
    parser.add_argument("--no-rewiring", action="store_true",
                        help="graft at the changed endpoints only")
    parser.add_argument("--points", action="store_true",
                        help="rectify first at the named nets that the changed RTL keeps (scripts/eco_points.py)")
    parser.add_argument("--point-cone", type=int, default=20000)
    parser.add_argument("--point-rounds", type=int, default=1,
                        help="rounds of the points, each with the counterexamples of the round before")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port left out of the comparison, such as the scan outputs")
    arguments = parser.parse_args()

    started = time.time()
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    log(f"{len(cells)} Liberty cells read")

    base_netlist = Netlist(arguments.base)
    eco_netlist = Netlist(arguments.eco)
    log(f"base {arguments.base}: {len(base_netlist.instances)} instances")
    log(f"ECO {arguments.eco}: {len(eco_netlist.instances)} instances")

    graph = Graph(arguments.width, arguments.seed)
    prover = Prover(graph, arguments.timeout_ms)

    # The base's synthesized netlist first: the ECO netlist comes from the same
    # synthesis and meets its structure, and the layout keeps most of its names
    synth_netlist = Netlist(arguments.base_synth)
    synth = Design(synth_netlist, cells, graph, "base synthesis")
    synth.build()
    log(f"base synthesis {arguments.base_synth}: {len(synth_netlist.instances)} instances, "
        f"{len(graph.nodes)} functions")

    reference_nodes = set(synth.node_of.values())
    by_signature = defaultdict(list)
    users = defaultdict(list)

    def index_nodes(nodes):
        for node in sorted(nodes):
            signature = graph.signature[node]
            by_signature[signature].append(node)
            kind = graph.nodes[node]
            if kind[0] == "gate":
                for item in set(kind[3]):
                    users[(item, signature)].append(node)

    index_nodes(reference_nodes)
    merged = {}

    # Merges of an earlier run on the same inputs, which number the functions alike
    import hashlib
    import pickle
    settings = f"{GRAPH_VERSION} {arguments.width} {arguments.seed} {arguments.candidates} {arguments.merge_cone}".encode()
    digest = hashlib.sha256()
    for path in (arguments.base, arguments.base_synth):
        with open(path, "rb") as stream:
            digest.update(hashlib.sha256(stream.read()).digest())
    digest.update(settings)
    base_key = digest.hexdigest()
    with open(arguments.eco, "rb") as stream:
        digest.update(hashlib.sha256(stream.read()).digest())
    cache_key = digest.hexdigest()
    cache_base = None
    if arguments.cache and os.path.exists(arguments.cache):
        with open(arguments.cache, "rb") as stream:
            saved = pickle.load(stream)
        if saved.get("key") == cache_key:
            merged.update(saved["merged"])
            log(f"{len(merged)} merges taken from {arguments.cache}")
        elif saved.get("base_key") == base_key and "base_count" in saved:
            # Same base, another changed netlist: the base's merges still hold
            cache_base = saved["base_count"]
            merged.update({node: item for node, item in saved["merged"].items() if node < cache_base})
            log(f"{len(merged)} merges of the base taken from {arguments.cache}")

    def merge_into(node, candidates, limit):
        if len(merged) % 5000 == 0:
            log(f"{len(merged)} new functions tried, {prover.proved} proved equal in {prover.calls} solver calls")
        for candidate in candidates[:limit]:
            if prover.compare(node, candidate, arguments.merge_cone)[0] == "equal":
                merged[node] = candidate
                return candidate
        merged[node] = node
        return node

    def near_candidates(node, inputs):
        signature = graph.signature[node]
        near = []
        for item in sorted(set(inputs.values())):
            for candidate in users.get((item, signature), ()):
                if candidate != node and candidate not in near:
                    near.append(candidate)
                    if len(near) >= arguments.candidates:
                        return near
        return near

    # The layout, each new function first against the synthesized net of the same name
    def merge_layout(net, node, inputs):
        if node in reference_nodes or node <= CONST1:
            return node
        if node in merged:
            return merged[node]
        candidates = []
        named = synth.node_of.get(net)
        if named is not None and named != node and graph.signature[named] == graph.signature[node]:
            candidates.append(named)
        for candidate in near_candidates(node, inputs):
            if candidate not in candidates:
                candidates.append(candidate)
        return merge_into(node, candidates, 3)

    base = Design(base_netlist, cells, graph, "base")
    base.build(merge_layout)
    base_nodes = set(base.node_of.values())
    log(f"base layout read: {prover.proved} functions proved equal in {prover.calls} solver calls, "
        f"{len(graph.nodes)} functions")
    index_nodes(base_nodes - reference_nodes)
    reference_nodes |= base_nodes
    base_count = len(graph.nodes)
    if cache_base is not None and cache_base != base_count:
        raise ValueError(f"the cache numbers {cache_base} base functions where this run has {base_count}")

    # The ECO netlist, each new function against base functions of the same
    # signature, those that share an input first
    def merge_eco(net, node, inputs):
        if node in reference_nodes or node <= CONST1:
            return node
        if node in merged:
            return merged[node]
        candidates = near_candidates(node, inputs)
        for candidate in by_signature.get(graph.signature[node], [])[:arguments.candidates]:
            if candidate not in candidates:
                candidates.append(candidate)
        return merge_into(node, candidates, arguments.candidates)

    calls = prover.calls
    eco = Design(eco_netlist, cells, graph, "ECO")
    eco.build(merge_eco)
    log(f"ECO read: {prover.calls - calls} solver calls")
    # Functions numbered after the ECO netlist's belong to one run alone (the
    # base with the points' gates): a merge of an earlier run at such a number
    # is of another function, so none is kept or saved
    eco_count = len(graph.nodes)
    for node in [item for item in merged if item >= eco_count]:
        del merged[node]
    if arguments.cache and prover.calls > calls:
        with open(arguments.cache, "wb") as stream:
            pickle.dump({"key": cache_key, "base_key": base_key, "base_count": base_count, "merged": merged}, stream)

    # Compare the endpoints; the solver settles those of equal signature, and
    # each counterexample becomes one more simulation word
    def ignored(key):
        return key[0].startswith("port:") and key[0][5:].split("[")[0] in arguments.ignore_port

    def compare_endpoints(base_design, cache_slot):
        changed = {}
        unknown = []
        vectors = []
        pending = []
        for key, (node, instance, pin, net) in sorted(eco.endpoints.items()):
            if ignored(key):
                continue
            if key not in base_design.endpoints:
                changed[key] = "new"
                continue
            base_node = base_design.endpoints[key][0]
            if base_node == node:
                continue
            if graph.signature[base_node] != graph.signature[node]:
                changed[key] = "differs"
                continue
            pending.append(key)
        log(f"{len(changed)} endpoints differ in simulation, {len(pending)} go to the solver")
        batch = []
        saved_endpoints = None
        if arguments.cache and os.path.exists(arguments.cache):
            with open(arguments.cache, "rb") as stream:
                saved = pickle.load(stream)
            if saved.get("key") == cache_key and cache_slot in saved:
                saved_endpoints = saved[cache_slot]
        if saved_endpoints is not None:
            changed, unknown, vectors = saved_endpoints
            graph.resimulate(vectors, prover.trees)
            pending = []
            log(f"endpoint verdicts taken from {arguments.cache}")
        for index, key in enumerate(pending):
            node = eco.endpoints[key][0]
            base_node = base_design.endpoints[key][0]
            if index % 200 == 0:
                log(f"endpoint {index} of {len(pending)}: {len(changed)} changed, {len(vectors)} counterexamples")
            if graph.signature[base_node] != graph.signature[node]:
                changed[key] = "counterexample"
                continue
            if prover.compare(node, base_node, arguments.merge_cone)[0] == "equal":
                continue
            verdict, model = prover.compare(node, base_node, arguments.endpoint_cone, want_model=True,
                                            timeout_ms=arguments.endpoint_timeout_ms)
            if verdict == "equal":
                continue
            changed[key] = "counterexample" if verdict == "differ" else "unknown"
            if verdict == "differ" and model is not None:
                batch.append(model)
            else:
                unknown.append(key)
            # Each batch of counterexamples is simulated at once, and often tells
            # the endpoints after it apart without the solver
            if len(batch) >= 16:
                vectors.extend(batch)
                graph.resimulate(batch, prover.trees)
                batch = []
        if batch:
            vectors.extend(batch)
            graph.resimulate(batch, prover.trees)
        # A counterexample of a cut can be false: only an endpoint whose words
        # differ once it is simulated counts as changed, the others stay unknown
        for key, reason in list(changed.items()):
            if reason == "counterexample" and graph.signature[eco.endpoints[key][0]] == graph.signature[base_design.endpoints[key][0]]:
                changed[key] = "unknown"
                unknown.append(key)
        if arguments.cache and saved_endpoints is None:
            saved = {}
            if os.path.exists(arguments.cache):
                with open(arguments.cache, "rb") as stream:
                    saved = pickle.load(stream)
                if saved.get("key") != cache_key:
                    saved = {}
            saved.update({"key": cache_key, "base_key": base_key, "base_count": base_count,
                      "merged": {node: item for node, item in merged.items() if node < eco_count},
                      cache_slot: (changed, unknown, vectors)})
            with open(arguments.cache, "wb") as stream:
                pickle.dump(saved, stream)
        removed = [key for key in base_design.endpoints if key not in eco.endpoints and not ignored(key)]
        log(f"{len(changed)} endpoints change, {len(vectors)} counterexamples, {len(unknown)} unknown, "
            f"{len(removed)} base endpoints have no ECO twin")
        log(f"simulation words now {graph.width}")
        return changed, unknown, vectors, removed

    changed, unknown, vectors, removed = compare_endpoints(base, "endpoints")

    # Rectification at the points that the changed RTL keeps, then the
    # comparison again on the base with the points' gates
    point_patch = None
    if arguments.points:
        # The points' loads move by the simulation words alone, so a move can
        # be wrong in states that no word holds; the comparison on the base
        # with the points finds such states as counterexamples. Each round
        # adds those counterexamples to the words and decides the moves again
        # from the base without points, and the round whose base with points
        # leaves the fewest changed endpoints is kept.
        original = (base, base_netlist, base_nodes)
        best = None
        for point_round in range(1, arguments.point_rounds + 1):
            round_base, round_netlist, round_nodes = original
            result = eco_points.rectify(arguments, graph, round_base, eco, synth, round_netlist, eco_netlist,
                                        round_nodes, ignored, evaluate, parse_function, Rewiring, CONST0, CONST1)
            if result is None:
                break
            point_netlist, point_inserted, point_moves, point_summary = result
            eco_nodes = set(eco.node_of.values())
            eco_by_signature = defaultdict(list)
            for node in sorted(eco_nodes):
                eco_by_signature[graph.signature[node]].append(node)

            def merge_points(net, node, inputs):
                if node in reference_nodes or node in eco_nodes or node <= CONST1:
                    return node
                if node in merged:
                    return merged[node]
                return merge_into(node, eco_by_signature.get(graph.signature[node], []), arguments.candidates)

            calls = prover.calls
            point_design = Design(point_netlist, cells, graph, "base with points")
            point_design.build(merge_points)
            point_nodes = set(point_design.node_of.values())
            reference_nodes |= point_nodes
            log(f"base with points read: {prover.calls - calls} solver calls")
            point_digest = hashlib.sha256(repr((point_inserted, point_moves)).encode()).hexdigest()[:16]
            outcome = compare_endpoints(point_design, f"endpoints_points_{point_digest}")
            found = sum(1 for reason in outcome[0].values() if reason == "counterexample")
            log(f"points round {point_round}: {len(outcome[0])} endpoints change, {found} of them only by a "
                f"counterexample")
            if best is None or len(outcome[0]) < len(best[0][0]):
                best = (outcome, point_design, point_netlist, point_nodes,
                        (point_inserted, point_moves, point_summary), point_round)
            if found == 0:
                break
        if best is not None:
            outcome, base, base_netlist, base_nodes, point_patch, kept_round = best
            changed, unknown, vectors, removed = outcome
            log(f"points: round {kept_round} kept, {len(changed)} endpoints change")

    # Base nets of each function; a graft reads the first net of its function
    # in the base's own order, which no later net feeds
    base_net_of = {}
    for instance in base.gates:
        master, pins = base_netlist.instances[instance]
        cell = base.cell(master)
        for pin in cell.outputs:
            if pins.get(pin):
                net = base.resolve(pins[pin][0])
                if net not in base.clock_nets:
                    base_net_of.setdefault(base.node_of[net], net)
    for net, node in base.node_of.items():
        if net not in base.clock_nets and not net.startswith("1'b"):
            base_net_of.setdefault(node, net)

    eco_driver = {}
    for net, node in eco.node_of.items():
        driver = eco.driver.get(net)
        if driver is not None:
            eco_driver.setdefault(node, (driver[0], net))

    new_instances = []
    new_names = {}
    new_nets = {}
    connections = []
    grafted_nodes = set()

    def unit_of(name):
        return name.split(".", 1)[0] if "." in name else ""

    def new_net_name(net, instance):
        if net not in new_nets:
            unit = unit_of(instance)
            new_nets[net] = (f"{unit}." if unit else "") + f"{arguments.name_prefix}net_{len(new_nets)}"
        return new_nets[net]

    # Base functions by their words after the counterexamples, for a second,
    # stronger try at a function that a graft would otherwise copy
    base_by_signature = defaultdict(list)
    for node in base_net_of:
        if node in base_nodes:
            base_by_signature[graph.signature[node]].append(node)
    alias = {}

    def settle(node):
        if node in alias:
            return alias[node]
        alias[node] = node
        kind = graph.nodes[node]
        if kind[0] == "gate" and not (node in base_nodes and node in base_net_of):
            for candidate in base_by_signature.get(graph.signature[node], [])[:arguments.candidates * 8]:
                if prover.compare(node, candidate, arguments.endpoint_cone,
                                  timeout_ms=arguments.endpoint_timeout_ms)[0] == "equal":
                    alias[node] = candidate
                    break
        return alias[node]

    def in_base(node):
        node = alias.get(node, node)
        return node in base_nodes and node in base_net_of

    def reference(node):
        """A base net of the function, a tie, or the net of a grafted instance."""
        if node in (CONST0, CONST1):
            return ("tie", str(node))
        node = settle(node)
        if in_base(node):
            return ("base", base_net_of[node])
        driver = eco_driver.get(node)
        if driver is None:
            raise ValueError(f"no ECO driver for function {node} ({graph.nodes[node][0]})")
        graft_instance(driver[0])
        return ("new", new_net_name(driver[1], driver[0]))

    def graft_instance(instance):
        if instance in new_names:
            return
        master, pins = eco_netlist.instances[instance]
        cell = eco.cell(master)
        if cell.sequential and not cell.clock_gate:
            new_names[instance] = instance
        elif cell.sequential or cell.macro:
            raise ValueError(f"the patch would add {instance} ({master}), which it cannot")
        else:
            unit = unit_of(instance)
            new_names[instance] = (f"{unit}." if unit else "") + f"{arguments.name_prefix}{len(new_names)}"
        new_instances.append(instance)
        for pin in cell.inputs + list(cell.outputs):
            for bit, net in eco.pin_bits(cell, pin, pins.get(pin, [])):
                net = eco.resolve(net)
                if cell.directions.get(pin) == "output":
                    grafted_nodes.add(eco.node_of.get(net))
                    connections.append((instance, bit, ("new", new_net_name(net, instance))))
                elif pin in cell.clock_pins:
                    # The stage puts a new flop on an ungated leaf of the core
                    # clock, so a flop that the ECO netlist clocks through a
                    # gate, or from any net but an input port, can't be added
                    if net not in eco_netlist.inputs:
                        raise ValueError(f"{instance} takes its clock from {net}, not from an input port: the stage adds flops only on an ungated clock leaf")
                    connections.append((instance, bit, ("clock",)))
                else:
                    connections.append((instance, bit, reference(eco.node_of[net])))

    def graft_cost(node, seen=None):
        """Cells that a graft of the node would add, and the base functions it reads."""
        seen = set() if seen is None else seen
        leaves = set()
        stack = [node]
        cost = 0
        while stack:
            item = stack.pop()
            if item in seen or item <= CONST1:
                continue
            seen.add(item)
            if in_base(item):
                leaves.add(alias.get(item, item))
                continue
            if item in grafted_nodes:
                continue
            driver = eco_driver.get(item)
            if driver is None:
                return None, leaves
            cost += 1
            master, pins = eco_netlist.instances[driver[0]]
            cell = eco.cell(master)
            if cell.sequential:
                continue
            for pin in cell.inputs:
                for _, net in eco.pin_bits(cell, pin, pins.get(pin, [])):
                    stack.append(eco.node_of[eco.resolve(net)])
        return cost, leaves

    # New registers first: their cones are needed whatever else is rewired
    for key in sorted(changed):
        if key not in base.endpoints:
            if not key[0].startswith("reg:"):
                raise ValueError(f"new endpoint {key[0]} {key[1]} of a kind that the patch cannot add")
            graft_instance(eco.endpoints[key][1])

    # Rewire base gate pins, earliest first, to functions that remove
    # mismatches at the endpoints they reach and add none
    rewiring = Rewiring(base, graph)
    target = {}
    endpoint_net = {}
    # An endpoint that the ECO netlist holds at a constant takes a tie. Rewiring
    # judges on simulation words alone, and took a base function that is 1 only
    # in rare states for the constant 0 of the read path's flush requests (run
    # eco-8, found by the paired equivalence proof)
    constant_endpoints = sorted(key for key in changed if key in base.endpoints
                                and eco.endpoints[key][0] in (CONST0, CONST1))
    for key in changed:
        if key in base.endpoints and key not in constant_endpoints:
            target[key] = graph.signature[eco.endpoints[key][0]]
            endpoint_net[key] = base.endpoints[key][3]
    endpoints_on = defaultdict(list)
    for key, net in endpoint_net.items():
        endpoints_on[net].append(key)
    reconnections = []
    rewired = 0
    endpoint_key_of = {(item[1], item[2]): key for key, item in base.endpoints.items() if item[1] is not None}
    port_nets = {item[3] for key, item in base.endpoints.items() if item[1] is None}

    def mismatch(key, values=None):
        net = endpoint_net[key]
        value = values.get(net, rewiring.value[net]) if values else rewiring.value[net]
        return value ^ target[key]

    if not arguments.no_rewiring and target:
        # Candidate functions: the ECO cones of the changed endpoints as far
        # as the base functions they read, and two levels below those
        pool = set()
        stack = [eco.endpoints[key][0] for key in target]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            pool.add(item)
            kind = graph.nodes[item]
            if kind[0] == "gate":
                if in_base(item):
                    for child in kind[3]:
                        pool.add(child)
                        child_kind = graph.nodes[child]
                        if child_kind[0] == "gate":
                            pool.update(child_kind[3])
                else:
                    stack.extend(kind[3])
        pool = [item for item in pool if item > CONST1]
        log(f"rewiring: {len(pool)} candidate functions")

        for round_index in range(2):
            # Mismatch words reachable from each net, backwards through the gates
            care = defaultdict(int)
            for key in target:
                word = mismatch(key)
                if word:
                    care[endpoint_net[key]] |= word
            for instance in reversed(base.gates):
                word = 0
                for net in rewiring.gate_outputs[instance].values():
                    word |= care.get(net, 0)
                if word:
                    for net in rewiring.gate_inputs[instance].values():
                        care[net] |= word
            remaining = sum(popcount(mismatch(key)) for key in target)
            log(f"rewiring round {round_index + 1}: {remaining} mismatching words at "
                f"{sum(1 for key in target if mismatch(key))} endpoints")
            if remaining == 0:
                break
            # A useful function agrees with the pin outside the words where
            # some endpoint is wrong, so one table keyed on the other words serves
            wrong = 0
            for key in target:
                wrong |= mismatch(key)
            outside = graph.mask & ~wrong
            table = defaultdict(list)
            for item in pool:
                table[graph.signature[item] & outside].append(item)
            def judge(changed_values):
                """Mismatching words removed, endpoints made right, or None where
                some endpoint gains a wrong word or an unchanged one moves."""
                before = after = fixed = 0
                touched = set()
                for net_changed in changed_values:
                    touched.update(endpoints_on.get(net_changed, ()))
                    if net_changed in port_nets and net_changed not in endpoints_on:
                        return None
                    for load, load_pin in base.loads.get(net_changed, ()):
                        if load in base.position:
                            continue
                        key = endpoint_key_of.get((load, load_pin))
                        if key is not None and key not in target:
                            return None
                for key in touched:
                    old = mismatch(key)
                    new = mismatch(key, changed_values)
                    if new & ~old:
                        return None
                    before += popcount(old)
                    after += popcount(new)
                    if old and not new:
                        fixed += 1
                if after >= before:
                    return None
                return before - after, fixed

            def options_for(current, word):
                keep = graph.mask & ~word
                options = []
                for item in table.get(current & outside, ()):
                    word_item = graph.signature[item]
                    if word_item == current or (word_item ^ current) & keep:
                        continue
                    cost, leaves = graft_cost(item)
                    if cost is not None:
                        options.append((cost, item, leaves))
                return sorted(options, key=lambda option: (option[0], option[1]))[:16]

            def best_of(options, trial):
                best = None
                for cost, item, leaves in options:
                    changed_values = trial(graph.signature[item])
                    verdict = judge(changed_values)
                    if verdict is None:
                        continue
                    # Strict mode keeps only what makes some endpoint right alone
                    if not arguments.loose_rewiring and verdict[1] == 0:
                        continue
                    score = (verdict[1], verdict[0], -cost)
                    if best is None or score > best[0]:
                        best = (score, item, changed_values, leaves)
                return best

            for instance in base.gates:
                outputs = rewiring.gate_outputs[instance]
                word = 0
                for net in outputs.values():
                    word |= care.get(net, 0)
                if word:
                    # Each input pin alone first
                    for pin, net in rewiring.gate_inputs[instance].items():
                        current = rewiring.override.get((instance, pin), rewiring.value.get(net, 0))
                        best = best_of(options_for(current, word),
                                       lambda value, pin=pin: rewiring.propagate(instance, pin, value))
                        if best is None:
                            continue
                        _, item, changed_values, leaves = best
                        fanout = rewiring.fanout(instance)
                        if any(base_net_of[leaf] in fanout for leaf in leaves):
                            continue
                        source = reference(item)
                        rewiring.override[(instance, pin)] = graph.signature[item]
                        rewiring.value.update(changed_values)
                        reconnections.append((instance, pin, source))
                        rewired += 1
                # Then the whole net: its new function for every load
                for out_pin, net in outputs.items():
                    word = care.get(net, 0)
                    if not word or net in rewiring.frozen or net in port_nets:
                        continue
                    loads = [(load, load_pin) for load, load_pin in base.loads.get(net, ())]
                    if not loads or any(load not in base.position and endpoint_key_of.get((load, load_pin)) is None
                                        for load, load_pin in loads):
                        continue
                    current = rewiring.value.get(net, 0)
                    best = best_of(options_for(current, word),
                                   lambda value, net=net: rewiring.propagate(None, None, value, net=net))
                    if best is None:
                        continue
                    _, item, changed_values, leaves = best
                    fanout = rewiring.fanout(instance)
                    if any(base_net_of[leaf] in fanout or base_net_of[leaf] == net for leaf in leaves):
                        continue
                    source = reference(item)
                    rewiring.frozen.add(net)
                    rewiring.value.update(changed_values)
                    for load, load_pin in loads:
                        reconnections.append((load, load_pin, source))
                        if load in base.position:
                            rewiring.override[(load, load_pin)] = graph.signature[item]
                    rewired += 1
        log(f"rewiring: {rewired} base pins rewired, {len(new_instances)} cells grafted so far")

    for key in constant_endpoints:
        base_instance, base_pin = base.endpoints[key][1], base.endpoints[key][2]
        if base_instance is None:
            raise ValueError(f"output port {key[0]} changes, which the patch does not handle")
        reconnections = [item for item in reconnections if (item[0], item[1]) != (base_instance, base_pin)]
        reconnections.append((base_instance, base_pin, reference(eco.endpoints[key][0])))
        changed[key] += ", tied to the ECO netlist's constant"
        log(f"{key[0]} {key[1]}: a constant in the ECO netlist, tied")

    # Graft at each endpoint that still mismatches, or that the solver found
    # different where simulation did not
    for key in sorted(target):
        if not mismatch(key) and changed[key] in ("differs", "counterexample"):
            continue
        if changed[key] == "unknown" and not mismatch(key):
            # The solver's difference lay in its cut, and simulation with every
            # counterexample finds none: the endpoint stays as it is, and the
            # equivalence proof of the whole netlist settles it
            changed[key] = "unknown, left to the equivalence proof"
            continue
        base_instance, base_pin = base.endpoints[key][1], base.endpoints[key][2]
        if base_instance is None:
            raise ValueError(f"output port {key[0]} changes, which the patch does not handle")
        reconnections = [item for item in reconnections if (item[0], item[1]) != (base_instance, base_pin)]
        reconnections.append((base_instance, base_pin, reference(eco.endpoints[key][0])))

    # Keep only what some endpoint still reads: a rewiring behind an endpoint
    # that was grafted whole, and the cells it grafted, go again
    latest = {}
    for instance, pin, source in reconnections:
        latest[(instance, pin)] = source
    producer_of = {}
    inputs_of_new = defaultdict(list)
    for instance, pin, source in connections:
        cell = eco.cell(eco_netlist.instances[instance][0])
        if cell.directions.get(pin.split("[")[0]) == "output":
            producer_of[source[1]] = instance
        else:
            inputs_of_new[instance].append(source)
    gate_of_net = {}
    for instance in base.gates:
        for net in rewiring.gate_outputs[instance].values():
            gate_of_net[net] = instance
    live_gates = set()
    live_new = set()
    stack = []

    def reach(source):
        if source[0] == "base":
            gate = gate_of_net.get(base.resolve(source[1]))
            if gate is not None and gate not in live_gates:
                live_gates.add(gate)
                for pin, net in rewiring.gate_inputs[gate].items():
                    stack.append(latest.get((gate, pin), ("base", net)))
        elif source[0] == "new":
            instance = producer_of.get(source[1])
            if instance is not None and instance not in live_new:
                live_new.add(instance)
                stack.extend(inputs_of_new[instance])

    dropped_names = set(instance for key, instance in base.registers.items() if key not in eco.registers)
    for key, (node, instance, pin, net) in base.endpoints.items():
        if instance in dropped_names:
            continue
        if instance is None:
            stack.append(("base", net))
        else:
            stack.append(latest.get((instance, pin), ("base", net)))
    for instance in new_instances:
        if eco.cell(eco_netlist.instances[instance][0]).sequential:
            live_new.add(instance)
            stack.extend(inputs_of_new[instance])
    while stack:
        reach(stack.pop())
    endpoint_pins = {(item[1], item[2]) for item in base.endpoints.values() if item[1] is not None}
    kept = [(instance, pin, source) for (instance, pin), source in latest.items()
            if instance in live_gates or (instance, pin) in endpoint_pins]
    log(f"{len(reconnections) - len(kept)} rewirings and {len(new_instances) - len(live_new)} grafted cells "
        f"dropped that no endpoint reads")
    reconnections = kept
    rewired = sum(1 for instance, pin, source in reconnections if (instance, pin) not in endpoint_pins)
    new_instances = [instance for instance in new_instances if instance in live_new]
    connections = [item for item in connections if item[0] in live_new]

    # Neighbours of a new register: base registers that feed its cone or
    # that its output reaches through the grafted cells
    new_registers = [instance for instance in new_instances
                     if eco.cell(eco_netlist.instances[instance][0]).sequential]
    inputs_of = defaultdict(list)
    output_of = {}
    readers = defaultdict(list)
    for instance, pin, source in connections:
        if eco.cell(eco_netlist.instances[instance][0]).directions.get(pin.split("[")[0]) == "output":
            output_of[instance] = source[1]
        else:
            inputs_of[instance].append(source)
            if source[0] == "new":
                readers[source[1]].append(instance)
    producer = {name: instance for instance, name in output_of.items()}
    reached_by_net = defaultdict(list)
    for base_instance, base_pin, source in reconnections:
        if source[0] == "new":
            reached_by_net[source[1]].append(base_instance)

    def base_register(net):
        driver = base.driver.get(net)
        if driver is None:
            return None
        cell = base.cell(base_netlist.instances[driver[0]][0])
        if cell.sequential and not cell.clock_gate:
            return driver[0]
        return None

    def registers_after(instance, found):
        # Base registers that a base net reaches through combinational base cells
        stack = [instance]
        seen = set()
        while stack and len(seen) < 2000:
            gate = stack.pop()
            if gate in seen:
                continue
            seen.add(gate)
            for net in rewiring.gate_outputs.get(gate, {}).values():
                for load, _ in base.loads.get(net, ()):
                    cell = base.cell(base_netlist.instances[load][0])
                    if cell.sequential and not cell.clock_gate:
                        found.add(load)
                    elif load in base.position:
                        stack.append(load)

    neighbours = {}
    for register in new_registers:
        found = set()
        stack = [register]
        seen = set()
        while stack:
            instance = stack.pop()
            if instance in seen:
                continue
            seen.add(instance)
            for source in inputs_of[instance]:
                if source[0] == "base":
                    item = base_register(source[1])
                    if item:
                        found.add(item)
                elif source[0] == "new" and source[1] in producer:
                    stack.append(producer[source[1]])
        stack = [output_of[register]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for base_instance in reached_by_net.get(net, []):
                cell = base.cell(base_netlist.instances[base_instance][0])
                if cell.sequential and not cell.clock_gate:
                    found.add(base_instance)
                else:
                    registers_after(base_instance, found)
            for instance in readers.get(net, []):
                if instance in output_of and not eco.cell(eco_netlist.instances[instance][0]).sequential:
                    stack.append(output_of[instance])
        # The registers of the new flop's own module too, so that the stage
        # can put it beside its own loop on one of their clock leaves
        module = register.rsplit(".", 1)[0] + "." if "." in register else None
        if module:
            found.update(instance for instance in base.registers.values() if instance.startswith(module))
        neighbours[register] = found

    # Registers of the base that the ECO netlist no longer has
    dropped = sorted(instance for key, instance in base.registers.items() if key not in eco.registers)
    write_patch(arguments.patch, eco_netlist, new_instances, new_names, connections,
                reconnections, neighbours, new_registers, dropped, point_patch)
    write_report(arguments.report, arguments, base_netlist, eco_netlist, changed, removed,
                 new_instances, new_names, reconnections, rewired, prover, unknown, started, point_patch)
    prover.close()
    log(f"{len(new_instances)} instances to add, {len(reconnections)} pins to reconnect "
        f"({rewired} inside the logic), {len(new_registers)} new registers; patch {arguments.patch}")
    left = [key for key in unknown if changed.get(key) == "unknown, left to the equivalence proof"]
    if left:
        log(f"{len(left)} endpoints kept equal words where the solver's cut differed; "
            f"they stay as they are for the equivalence proof")


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_patch(path, eco_netlist, new_instances, new_names, connections, reconnections,
                neighbours, new_registers, dropped, point_patch=None):
    point_nets = set()
    if point_patch is not None:
        for name, master, pins in point_patch[0]:
            point_nets.update(source[1] for source in pins.values() if source[0] == "new")

    def words(source):
        if source[0] == "new" or (source[0] == "base" and source[1] in point_nets):
            return f"new {{{odb_name(source[1])}}}"
        if source[0] == "base":
            return f"base {{{odb_name(source[1])}}}"
        return " ".join(source)

    with open(path, "w") as out:
        out.write("# generated by scripts/eco_patch.py\n")
        if point_patch is not None:
            inserted, moves, _ = point_patch
            out.write("# the points' gates and the base pins moved to them\n")
            for name, master, pins in inserted:
                out.write(f"gate {{{odb_name(name)}}} {master}\n")
            for name, master, pins in inserted:
                for pin, source in pins.items():
                    out.write(f"connect {{{odb_name(name)}}} {pin} {words(source)}\n")
            for instance, pin, source in moves:
                out.write(f"reconnect {{{odb_name(instance)}}} {pin} {words(source)}\n")
            out.write("# the rest of the difference\n")
        for instance in new_instances:
            master = eco_netlist.instances[instance][0]
            kind = "register" if instance in new_registers else "gate"
            out.write(f"{kind} {{{odb_name(new_names[instance])}}} {master}\n")
        for instance, pin, source in connections:
            out.write(f"connect {{{odb_name(new_names[instance])}}} {pin} {words(source)}\n")
        for instance, pin, source in reconnections:
            out.write(f"reconnect {{{odb_name(instance)}}} {pin} {words(source)}\n")
        for register in new_registers:
            out.write(f"neighbours {{{odb_name(new_names[register])}}}"
                      + "".join(f" {{{odb_name(item)}}}" for item in sorted(neighbours[register])) + "\n")
        for register in dropped:
            out.write(f"remove {{{odb_name(register)}}}\n")


def write_report(path, arguments, base_netlist, eco_netlist, changed, removed, new_instances,
                 new_names, reconnections, rewired, prover, unknown, started, point_patch=None):
    counts = defaultdict(int)
    for instance in new_instances:
        counts[eco_netlist.instances[instance][0]] += 1
    with open(path, "w") as out:
        out.write(f"base netlist    {arguments.base} ({len(base_netlist.instances)} instances)\n")
        out.write(f"ECO netlist     {arguments.eco} ({len(eco_netlist.instances)} instances)\n")
        out.write(f"simulation      {arguments.width} random words per function and one per counterexample, "
                  f"seed {arguments.seed}\n")
        out.write(f"solver          {prover.calls} calls, {prover.proved} proved equal\n")
        out.write(f"endpoints       {len(changed)} changed, {len(unknown)} undecided\n")
        out.write(f"removed         {len(removed)} base endpoints without an ECO twin\n")
        out.write(f"added           {len(new_instances)} instances\n")
        out.write(f"reconnected     {len(reconnections)} pins, {rewired} of them inside the logic\n")
        if point_patch is not None:
            inserted, moves, summary = point_patch
            out.write(f"points          {len(summary['found'])} rectified of {summary['points']} named nets, "
                      f"{len(inserted)} cells inserted, {len(moves)} of {summary['loads']} loads moved\n")
            out.write(f"                mismatching words {summary['before'][0]} at {summary['before'][1]} endpoints "
                      f"before, {summary['after'][0]} at {summary['after'][1]} after\n")
            for net, control, held, constant in summary["found"]:
                out.write(f"                {net} = ({control} == {held}) ? {constant} : base function\n")
        out.write(f"time            {time.time() - started:.0f} s\n\n")
        out.write("changed endpoints\n")
        for key, reason in sorted(changed.items()):
            out.write(f"  {key[0]} {key[1]} {reason}\n")
        for key in removed:
            out.write(f"  {key[0]} {key[1]} removed\n")
        if point_patch is not None:
            out.write("\npoint cells\n")
            for name, master, pins in point_patch[0]:
                out.write(f"  {name} {master} " + " ".join(f"{pin}={source[1]}" for pin, source in pins.items()) + "\n")
        out.write("\nadded cells\n")
        for instance in new_instances:
            out.write(f"  {new_names[instance]} {eco_netlist.instances[instance][0]}\n")
        out.write("\nreconnected pins\n")
        for instance, pin, source in reconnections:
            out.write(f"  {instance}/{pin} <- {' '.join(source)}\n")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, RuntimeError) as error:
        print(f"eco_patch: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
