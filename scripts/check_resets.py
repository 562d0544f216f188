#!/usr/bin/env python3
# ==============================================================================
# check_resets.py : reset-domain crossings in a gate netlist
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- Liberty reader
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\[\]]+(?:\[[^\]\n]*\][^\s(){}:;,"\[\]]*)*)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: unparsed text '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1].replace("\\\n", " "), line))
        elif kind in ("punct", "word", "newline"):
            tokens.append((kind if kind != "punct" else value, value, line))
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def skip_newlines():
        nonlocal index
        while tokens[index][0] == "newline":
            index += 1

    def fail(text):
        raise CheckError(f"{path}:{tokens[index][2]}: {text}")

    def body(group):
        nonlocal index
        while True:
            skip_newlines()
            kind, name, _ = tokens[index]
            if kind == "}":
                index += 1
                return
            if kind == "end" and group.kind == "file":
                return
            if kind != "word":
                fail(f"expected a name, found '{name}'")
            index += 1
            if tokens[index][0] == ":":
                index += 1
                words = []
                while tokens[index][0] == "word":
                    words.append(tokens[index][1])
                    index += 1
                if not words:
                    fail(f"attribute {name} has no value")
                if tokens[index][0] == ";":
                    index += 1
                elif tokens[index][0] not in ("newline", "}"):
                    fail(f"attribute {name} is not ended")
                group.attributes[name] = " ".join(words)
            elif tokens[index][0] == "(":
                index += 1
                args = []
                while tokens[index][0] != ")":
                    if tokens[index][0] == "end":
                        fail(f"unclosed arguments of {name}")
                    if tokens[index][0] == "word":
                        args.append(tokens[index][1])
                    index += 1
                index += 1
                skip_newlines()
                if tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[index][0] == ";":
                        index += 1
                    group.attributes.setdefault(name, args)
            else:
                fail(f"unexpected '{tokens[index][1]}' after {name}")

    top = Group("file", [])
    body(top)
    libraries = top.children("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries


# ---------------------------------------------------------------- Boolean functions
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    """Parses a Liberty function into nested tuples."""
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append((symbol, symbol))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        kind = peek()
        if kind == "!":
            take()
            node = ("not", unary())
        elif kind == "(":
            take()
            node = either()
            if peek() != ")":
                raise CheckError(f"function '{text}': unbalanced parenthesis")
            take()
        elif kind == "name":
            node = ("var", take()[1])
        elif kind == "const":
            node = ("const", take()[1])
        else:
            raise CheckError(f"function '{text}': unexpected '{kind}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif peek() in ("!", "(", "name", "const"):
                node = ("and", node, exclusive())
            else:
                return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    if not tokens:
        raise CheckError("empty function")
    tree = either()
    if position != len(tokens):
        raise CheckError(f"function '{text}': trailing '{tokens[position][1]}'")
    return tree


def function_names(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_names(node) for node in tree[1:]))


def truth_table(tree, inputs):
    """Bit r of the result is the value for row r, where input k is bit k of r."""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {}
    for k, name in enumerate(inputs):
        masks[name] = sum(1 << row for row in range(rows) if (row >> k) & 1)

    def evaluate(node):
        if node[0] == "var":
            if node[1] not in masks:
                raise CheckError(f"function names {node[1]}, which is no input")
            return masks[node[1]]
        if node[0] == "const":
            return full if node[1] else 0
        if node[0] == "not":
            return full & ~evaluate(node[1])
        left, right = evaluate(node[1]), evaluate(node[2])
        if node[0] == "and":
            return left & right
        if node[0] == "or":
            return left | right
        return left ^ right

    return evaluate(tree)


def restricted(table, width, known):
    """Output constant (or None) and the inputs that matter, given known inputs."""
    rows = [row for row in range(1 << width)
            if all((row >> k) & 1 == value for k, value in known.items())]
    values = {(table >> row) & 1 for row in rows}
    constant = values.pop() if len(values) == 1 else None
    matters = []
    if constant is None:
        for k in range(width):
            if k in known:
                continue
            if any((table >> row) & 1 != (table >> (row ^ (1 << k))) & 1 for row in rows):
                matters.append(k)
    return constant, matters


# ---------------------------------------------------------------- cell models
class CellModel:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.directions = {}
        self.clock_pins = set()
        self.inputs = []
        self.tables = {}
        self.depends = {}
        self.reset_pins = []
        self.reset_table = None
        self.data_pins = []
        self.next_table = None
        self.state_output = {}
        self.gate_pins = {}


def pin_groups(cell):
    """Yields (port name, pin or bus group) with the bus taken as one port."""
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                yield name, group
        elif group.kind == "bus":
            yield group.args[0], group


def is_true(value):
    return value is not None and str(value).strip().lower() == "true"


def cell_model(cell, origin):
    name = cell.args[0]
    pins = list(pin_groups(cell))
    directions = {}
    clock_pins = set()
    for pin_name, group in pins:
        direction = group.value("direction")
        if direction is None:
            inner = [child.value("direction") for child in group.children("pin") if child.value("direction")]
            direction = inner[0] if inner else None
        if direction is None:
            raise CheckError(f"{origin}: {name}.{pin_name} has no direction")
        directions[pin_name] = direction
        if is_true(group.value("clock")) or any(is_true(child.value("clock")) for child in group.children("pin")):
            clock_pins.add(pin_name)
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]

    if cell.children("memory"):
        model = CellModel(name, "macro")
    elif cell.value("clock_gating_integrated_cell") is not None:
        model = CellModel(name, "gate")
        roles = {"clock": [], "out": [], "enable": [], "test": []}
        for pin_name, group in pins:
            for role in roles:
                if is_true(group.value(f"clock_gate_{role}_pin")):
                    roles[role].append(pin_name)
        if len(roles["clock"]) != 1 or len(roles["out"]) != 1 or not roles["enable"]:
            raise CheckError(f"{origin}: clock gate {name} has no single clock, output and enable pin")
        model.gate_pins = {role: pins_of_role for role, pins_of_role in roles.items()}
        clock_pins = set(roles["clock"])
    elif cell.children("ff"):
        ff = cell.children("ff")
        if len(ff) != 1 or len(ff[0].args) != 2 or cell.children("latch") or cell.children("statetable"):
            raise CheckError(f"{origin}: flop {name} has other than one ff group")
        model = CellModel(name, "flop")
        state, inverse = ff[0].args
        clocked_on = function_names(parse_function(ff[0].value("clocked_on", "")))
        if len(clocked_on) != 1:
            raise CheckError(f"{origin}: flop {name} is not clocked on one pin")
        clock_pins = clocked_on
        clear = ff[0].value("clear")
        preset = ff[0].value("preset")
        if preset is not None:
            raise CheckError(f"{origin}: flop {name} has a preset")
        if clear is not None:
            tree = parse_function(clear)
            model.reset_pins = sorted(function_names(tree))
            model.reset_table = truth_table(tree, model.reset_pins)
        model.data_pins = [pin for pin in inputs if pin not in clock_pins and pin not in model.reset_pins]
        model.next_table = truth_table(parse_function(ff[0].value("next_state", "")), model.data_pins)
        for pin in outputs:
            function = cell_pins_function(pins, pin)
            if function not in (state, inverse):
                raise CheckError(f"{origin}: flop {name} output {pin} is '{function}', not {state} or {inverse}")
            model.state_output[pin] = 0 if function == state else 1
    elif cell.children("latch") or cell.children("statetable") or cell.children("test_cell"):
        raise CheckError(f"{origin}: {name} is a latch or state table, which the check does not model")
    else:
        model = CellModel(name, "logic")
        for pin in outputs:
            function = cell_pins_function(pins, pin)
            if function is None:
                raise CheckError(f"{origin}: {name} output {pin} has no function")
            tree = parse_function(function)
            model.tables[pin] = truth_table(tree, inputs)
            width = len(inputs)
            table = model.tables[pin]
            model.depends[pin] = [
                k for k in range(width)
                if any((table >> row) & 1 != (table >> (row ^ (1 << k))) & 1 for row in range(1 << width))]
    model.directions = directions
    model.clock_pins = clock_pins
    model.inputs = inputs
    return model


def cell_pins_function(pins, pin_name):
    for name, group in pins:
        if name == pin_name:
            function = group.value("function")
            return function.strip() if function is not None else None
    return None


def read_models(paths):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} is missing")
        for library in read_liberty(path):
            for cell in library.children("cell"):
                models[cell.args[0]] = (cell, path)
    return models


# ---------------------------------------------------------------- netlist
def netlist_json(netlist, liberty_files, top, work):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    if not os.path.isfile(netlist):
        raise CheckError(f"netlist {netlist} is missing")
    script = os.path.join(work, "convert.ys")
    output = os.path.join(work, "netlist.json")
    log = os.path.join(work, "yosys.log")
    with open(script, "w") as handle:
        for path in liberty_files:
            handle.write(f'read_liberty -lib "{path}"\n')
        handle.write(f'read_verilog "{netlist}"\n')
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write(f'write_json "{output}"\n')
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        tail = result.stdout.strip().splitlines()[-5:]
        raise CheckError("yosys failed to read the netlist: " + " | ".join(tail))
    with open(output) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise CheckError(f"module {top} is not in the netlist")
    return design["modules"][top]


def register_name(instance):
    name = instance.lstrip("\\")
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def port_name(port):
    return re.sub(r"\[[^\]]*\]$", "", port)


class Design:
    def __init__(self, module, models, constants):
        self.ports = module["ports"]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.constant = {}
        self.flops = []
        self.flop_index = {}
        self.macros = []
        self.gates = []
        self.logic = []
        problems = []

        for name, port in self.ports.items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] == "input":
                    self.driver[bit] = ("port", name)
        for name, value in constants.items():
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise CheckError(f"constant port {name} is no input of the netlist")
            for bit in self.ports[name]["bits"]:
                self.constant[bit] = value

        used = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind not in used:
                if kind not in models:
                    problems.append(f"cell type {kind} ({name}) is in no Liberty file")
                    used[kind] = None
                    continue
                try:
                    used[kind] = cell_model(*models[kind])
                except CheckError as error:
                    problems.append(str(error))
                    used[kind] = None
            model = used[kind]
            if model is None:
                continue
            for pin, bits in cell["connections"].items():
                if pin not in model.directions:
                    problems.append(f"{name}: pin {pin} is not in the Liberty cell {kind}")
                    continue
                for bit in bits:
                    if model.directions[pin] == "output":
                        if isinstance(bit, int):
                            if bit in self.driver:
                                problems.append(f"{name}.{pin}: net {bit} has two drivers")
                            self.driver[bit] = ("cell", name, pin)
                    elif model.directions[pin] == "input":
                        if isinstance(bit, int):
                            self.loads.setdefault(bit, []).append((name, pin))
                    else:
                        problems.append(f"{name}: pin {pin} is {model.directions[pin]}")
            # Open outputs get a net name of their own that nothing reads
            if model.kind in ("logic", "flop"):
                for pin in list(model.tables) + list(model.state_output):
                    if not cell["connections"].get(pin):
                        cell["connections"][pin] = [f"open {name}/{pin}"]
                for pin in model.inputs + list(model.tables) + list(model.state_output):
                    if len(cell["connections"].get(pin, [])) != 1:
                        problems.append(f"{name}: pin {pin} of {kind} is not connected to one net")
            if model.kind == "logic":
                self.logic.append(name)
            elif model.kind == "flop":
                self.flop_index[name] = len(self.flops)
                self.flops.append(name)
            elif model.kind == "macro":
                self.macros.append(name)
            else:
                self.gates.append(name)
            self.cells[name] = (model, cell["connections"])
        if problems:
            raise CheckError("; ".join(problems[:10]) + (f"; and {len(problems) - 10} more" if len(problems) > 10 else ""))

        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and not net.get("hide_name"):
                    self.names.setdefault(bit, []).append(name)

    def value(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        return self.constant.get(bit)

    # ------------------------------------------------------------ constants and order
    def propagate(self):
        """Orders the logic cells and finds, per cell, the inputs that matter."""
        waiting = {}
        users = {}
        for name in self.logic:
            model, connections = self.cells[name]
            count = 0
            for pin in model.inputs:
                bit = connections[pin][0]
                source = self.driver.get(bit)
                if source and source[0] == "cell" and self.cells[source[1]][0].kind == "logic":
                    count += 1
                    users.setdefault(source[1], []).append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(self.logic):
            raise CheckError(f"{len(self.logic) - len(self.order)} logic cells lie on combinational loops")

        self.matters = {}
        for name in self.order:
            model, connections = self.cells[name]
            known = {}
            for k, pin in enumerate(model.inputs):
                value = self.value(connections[pin][0])
                if value is not None:
                    known[k] = value
            for pin, table in model.tables.items():
                if known:
                    constant, matters = restricted(table, len(model.inputs), known)
                else:
                    constant = None if model.depends[pin] else table & 1
                    matters = model.depends[pin]
                out = connections[pin][0]
                if constant is not None and isinstance(out, int):
                    self.constant[out] = constant
                self.matters[(name, pin)] = [model.inputs[k] for k in matters]

    def fanin(self, bit):
        """Logic inputs that matter for a net driven by a logic cell, else None."""
        source = self.driver.get(bit)
        if source is None or source[0] != "cell":
            return None
        model, connections = self.cells[source[1]]
        if model.kind != "logic":
            return None
        return [connections[pin][0] for pin in self.matters[(source[1], source[2])]]

    def describe(self, bit):
        names = self.names.get(bit)
        return names[0] if names else f"net {bit}"


# ---------------------------------------------------------------- reset sets
def startpoints(design, bit, cache):
    """Ports, flops and other startpoints behind a net, through logic that matters."""
    if bit in cache:
        return cache[bit]
    found = set()
    if design.value(bit) is None:
        source = design.driver.get(bit)
        if source is None:
            raise CheckError(f"{design.describe(bit)} has no driver")
        inputs = design.fanin(bit)
        if inputs is None:
            found.add(source[:2])
        else:
            for inner in inputs:
                found |= startpoints(design, inner, cache)
    cache[bit] = frozenset(found)
    return cache[bit]


def reset_sets(design):
    cache = {}
    behind = {}
    for flop in design.flops:
        model, connections = design.cells[flop]
        points = set()
        known = {}
        for k, pin in enumerate(model.reset_pins):
            bit = connections[pin][0]
            value = design.value(bit)
            if value is not None:
                known[k] = value
            points |= startpoints(design, bit, cache)
        if model.reset_pins:
            constant, _ = restricted(model.reset_table, len(model.reset_pins), known)
            if constant == 1:
                raise CheckError(f"{flop} is held in reset in functional mode")
        behind[flop] = points

    sets = {}
    visiting = set()

    def resolve(flop):
        if flop in sets:
            return sets[flop]
        if flop in visiting:
            raise CheckError(f"the reset of {flop} depends on itself")
        visiting.add(flop)
        result = set()
        for kind, name in behind[flop]:
            if kind == "port":
                result.add(name)
            elif name in design.flop_index:
                result |= resolve(name)
            else:
                raise CheckError(f"the reset of {flop} comes from {name}, which is no flop or port")
        visiting.discard(flop)
        sets[flop] = frozenset(result)
        return sets[flop]

    for flop in design.flops:
        resolve(flop)
    drivers = {name for points in behind.values() for kind, name in points if kind == "cell"}
    return sets, behind, drivers


def ternary(table, values):
    known = {k: value for k, value in enumerate(values) if value is not None}
    constant, _ = restricted(table, len(values), known)
    return constant


# The traced sets hold only where resets are combined by AND. To prove that,
# each reset port is asserted alone in three-valued simulation, with every flop
# not yet cleared unknown, and it must clear exactly the flops traced to it.
def confirm_reset_sets(design, sets, reset_ports):
    cone = set()
    stack = []
    for flop in design.flops:
        model, connections = design.cells[flop]
        stack += [connections[pin][0] for pin in model.reset_pins]
    while stack:
        bit = stack.pop()
        source = design.driver.get(bit)
        if source and source[0] == "cell" and design.cells[source[1]][0].kind == "logic" and source[1] not in cone:
            cone.add(source[1])
            stack += design.fanin(bit)
    ordered = [name for name in design.order if name in cone]

    cleared_by = {}
    for port in reset_ports:
        fixed = dict(design.constant)
        for other in reset_ports:
            for bit in design.ports[other]["bits"]:
                fixed[bit] = 0 if other == port else 1
        cleared = set()
        for _ in range(len(design.flops) + 1):
            values = dict(fixed)
            for flop in cleared:
                model, connections = design.cells[flop]
                for pin, inverted in model.state_output.items():
                    values[connections[pin][0]] = inverted
            for name in ordered:
                model, connections = design.cells[name]
                inputs = [values.get(connections[pin][0]) if isinstance(connections[pin][0], int)
                          else design.value(connections[pin][0]) for pin in model.inputs]
                for pin, table in model.tables.items():
                    values[connections[pin][0]] = ternary(table, inputs)
            now = set()
            for flop in design.flops:
                model, connections = design.cells[flop]
                if not model.reset_pins:
                    continue
                inputs = [values.get(connections[pin][0]) if isinstance(connections[pin][0], int)
                          else design.value(connections[pin][0]) for pin in model.reset_pins]
                if ternary(model.reset_table, inputs) == 1:
                    now.add(flop)
            if now == cleared:
                break
            cleared = now
        else:
            raise CheckError(f"clearing by {port} does not settle")
        cleared_by[port] = cleared

    problems = []
    for flop in design.flops:
        simulated = frozenset(port for port in reset_ports if flop in cleared_by[port])
        if simulated != sets[flop]:
            problems.append(f"{flop}: traced {sorted(sets[flop])}, cleared alone by {sorted(simulated)}")
    if problems:
        raise CheckError("reset logic is not a plain combination of resets: " + "; ".join(problems[:5]))


# ---------------------------------------------------------------- clock gates
def gate_loads(design, gate, memo, visiting):
    """Flops and macros clocked from a gate, through logic and further gates."""
    if gate in memo:
        return memo[gate]
    if gate in visiting:
        raise CheckError(f"clock gate {gate} clocks itself")
    visiting.add(gate)
    model, connections = design.cells[gate]
    loads = set()
    seen = set()
    stack = [bit for bit in connections[model.gate_pins["out"][0]] if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin in design.loads.get(bit, []):
            load_model, load_connections = design.cells[name]
            if load_model.kind == "logic":
                for out in load_model.tables:
                    if pin in design.matters[(name, out)]:
                        stack.append(load_connections[out][0])
            elif pin not in load_model.clock_pins:
                raise CheckError(f"the clock of gate {gate} reaches data pin {name}/{pin}")
            elif load_model.kind == "gate":
                loads |= gate_loads(design, name, memo, visiting)
            else:
                loads.add(name)
    visiting.discard(gate)
    if not loads:
        raise CheckError(f"clock gate {gate} clocks no flop or macro")
    memo[gate] = frozenset(loads)
    return memo[gate]


def gate_label(design, gate, loads):
    model, connections = design.cells[gate]
    out = connections[model.gate_pins["out"][0]][0]
    names = [name for name in design.names.get(out, []) if not re.fullmatch(r"_\d+_", name)]
    if names:
        return f"gate({sorted(names)[0]})"
    registers = sorted(register_name(name) for name in loads if name in design.flop_index)
    return f"gate({registers[0] if registers else sorted(loads)[0]})"


# ---------------------------------------------------------------- waivers
def read_waivers(path, reset_ports):
    if not os.path.isfile(path):
        raise CheckError(f"waiver file {path} is missing")
    waivers = []
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            if text[0] in " \t":
                if not waivers:
                    problems.append(f"line {number}: continuation without a waiver")
                else:
                    waivers[-1]["reason"] += " " + text.strip()
                continue
            fields = text.split(None, 3)
            if len(fields) < 3:
                problems.append(f"line {number}: expected sink, source, missing resets and reason")
                continue
            missing = frozenset(fields[2].split(","))
            unknown = sorted(missing - set(reset_ports))
            if unknown:
                problems.append(f"line {number}: {', '.join(unknown)} is no reset port")
            waivers.append({"line": number, "sink": fields[0], "source": fields[1], "missing": missing,
                            "reason": fields[3].strip() if len(fields) > 3 else "", "used": 0})
    for waiver in waivers:
        if not waiver["reason"]:
            problems.append(f"line {waiver['line']}: waiver has no reason")
    return waivers, problems


# ---------------------------------------------------------------- sinks and sources
def source_masks(design):
    """Flops behind each net, as a bit mask over design.flops."""
    masks = {}
    for index, flop in enumerate(design.flops):
        model, connections = design.cells[flop]
        for pin in model.state_output:
            bit = connections[pin][0]
            if isinstance(bit, int):
                masks[bit] = 1 << index
    for name in design.order:
        model, connections = design.cells[name]
        for pin in model.tables:
            out = connections[pin][0]
            mask = 0
            if design.value(out) is None:
                for inner in design.matters[(name, pin)]:
                    mask |= mask_of(design, masks, connections[inner][0])
            masks[out] = mask
    return masks


def mask_of(design, masks, bit):
    if bit in masks:
        return masks[bit]
    if design.value(bit) is None and design.driver.get(bit) is None:
        raise CheckError(f"{design.describe(bit)} has no driver")
    return 0


def sink_pins(design, sets, gate_sets, labels):
    """Yields (sink name, sink id, nets, reset set) for every sampling pin."""
    for flop in design.flops:
        model, connections = design.cells[flop]
        known = {}
        for k, pin in enumerate(model.data_pins):
            value = design.value(connections[pin][0])
            if value is not None:
                known[k] = value
        _, matters = restricted(model.next_table, len(model.data_pins), known)
        for k in matters:
            yield register_name(flop), flop, connections[model.data_pins[k]], sets[flop]
    # Macros have no reset, so every reset of a source is missing at their pins.
    for macro in design.macros:
        model, connections = design.cells[macro]
        for pin in model.inputs:
            if pin not in model.clock_pins and pin in connections:
                for offset, bit in enumerate(connections[pin]):
                    yield f"{macro}/{port_name(pin)}", (macro, pin, offset), [bit], frozenset()
    for gate in design.gates:
        model, connections = design.cells[gate]
        for pin in model.inputs:
            if pin not in model.clock_pins:
                yield f"{labels[gate]}/{pin}", (gate, pin), connections[pin], gate_sets[gate]


def show(ports):
    return "{" + ", ".join(sorted(ports)) + "}"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def run(arguments):
    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = int(value)
    with tempfile.TemporaryDirectory(prefix="check_resets.") as work:
        module = netlist_json(arguments.netlist, arguments.liberty, arguments.top, work)
    design = Design(module, read_models(arguments.liberty), constants)
    design.propagate()
    sets, behind, drivers = reset_sets(design)
    reset_ports = sorted(set().union(*sets.values()))
    if not reset_ports:
        raise CheckError("no flop is cleared by a port")
    confirm_reset_sets(design, sets, reset_ports)
    waivers, waiver_problems = read_waivers(arguments.waivers, reset_ports)
    print(f"INFO  {len(design.flops)} flops, {len(design.macros)} macros, {len(design.gates)} clock gates, "
          f"{len(design.logic)} logic cells, with " + ", ".join(f"{port}={value}" for port, value in sorted(constants.items())))

    # Reset sets
    classes = {}
    for flop in design.flops:
        classes[sets[flop]] = classes.get(sets[flop], 0) + 1
    rows = [("INFO", "reset set", show(ports), f"{count} flops")
            for ports, count in sorted(classes.items(), key=lambda item: sorted(item[0]))]
    cleared = {}
    for points in behind.values():
        for kind, name in points:
            if kind == "cell":
                cleared[name] = cleared.get(name, 0) + 1
    rows += [("INFO", f"synchronizer {register_name(flop)}", show(sets[flop]), f"clears {cleared[flop]} flops")
             for flop in sorted(drivers, key=register_name)]

    # Clock gates
    memo = {}
    gate_sets = {}
    labels = {}
    # A gate takes only the resets that clear everything it clocks, because a
    # pulse clipped by its enable must reach no cell that the reset leaves running.
    for gate in design.gates:
        loads = gate_loads(design, gate, memo, set())
        gate_sets[gate] = frozenset.intersection(*(sets.get(name, frozenset()) for name in loads))
        labels[gate] = gate_label(design, gate, loads)
    summary = {}
    for gate in design.gates:
        entry = summary.setdefault((labels[gate], gate_sets[gate]), [0, set()])
        entry[0] += 1
        entry[1] |= memo[gate]
    for (label, ports), (count, loads) in sorted(summary.items(), key=lambda item: item[0][0]):
        registers = sorted({register_name(name) for name in loads})
        clocked = ", ".join(registers) if len(registers) <= 8 else f"{len(registers)} registers and macros"
        rows.append(("INFO", f"clock {label}", show(ports), f"{count} gates, {len(loads)} loads: {clocked}"))
    table(rows)

    # Crossings
    masks = source_masks(design)
    outside = {}
    groups = {}
    for sink_name, sink_id, bits, sink_set in sink_pins(design, sets, gate_sets, labels):
        if sink_set not in outside:
            outside[sink_set] = sum(1 << index for index, flop in enumerate(design.flops)
                                    if not sets[flop] <= sink_set)
        for bit in bits:
            mask = mask_of(design, masks, bit) & outside[sink_set]
            while mask:
                low = mask & -mask
                mask ^= low
                source = design.flops[low.bit_length() - 1]
                key = (sink_name, register_name(source), sets[source] - sink_set)
                entry = groups.setdefault(key, (set(), set()))
                entry[0].add(sink_id)
                entry[1].add(source)

    # Waivers
    failures = 0
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], key[1], sorted(key[2]))):
        sink_name, source_name, missing = key
        matched = [waiver for waiver in waivers
                   if fnmatch.fnmatchcase(sink_name, waiver["sink"])
                   and fnmatch.fnmatchcase(source_name, waiver["source"])
                   and waiver["missing"] == missing]
        for waiver in matched:
            waiver["used"] += 1
        if not matched:
            failures += 1
        rows.append(("WAIVE" if matched else "FAIL", sink_name, "<-", source_name, ",".join(sorted(missing)),
                     f"{len(groups[key][0])} sinks", f"{len(groups[key][1])} sources"))
    if rows:
        table(rows)
    for waiver in waivers:
        if not waiver["used"]:
            waiver_problems.append(f"line {waiver['line']}: waiver matches no crossing")
    for problem in waiver_problems:
        print(f"FAIL  waiver {problem}")

    if failures or waiver_problems:
        print(f"RESETS FAIL: {failures} of {len(groups)} crossing groups not waived, "
              f"{len(waiver_problems)} waiver errors")
        return 1
    print(f"RESETS PASS: {len(groups)} crossing groups, all waived")
    return 0


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings in a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    arguments = parser.parse_args()
    try:
        status = run(arguments)
    except (CheckError, OSError, ValueError, KeyError, RecursionError) as error:
        print(f"FAIL  input {error}")
        print("RESETS FAIL: the check could not run")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
