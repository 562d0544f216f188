#!/usr/bin/env python3
# ==============================================================================
# cones.py : changed register inputs and gate enables, with their cones
# ==============================================================================

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys


def fail(message):
    print(f"ECO CONES FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------ liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = {"sequential": False, "gate": False, "clocks": set(), "functions": {}}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r"\s*(ff|latch|memory|statetable)\s*\(", line):
                    cell["sequential"] = True
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["sequential"] = True
                    cell["gate"] = True
                if pin is not None and re.match(r"\s*clock\s*:\s*true\s*;", line):
                    cell["clocks"].add(pin)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if pin is not None and found:
                    cell.setdefault("functions", {})[pin] = found.group(1)
    return cells


# ------------------------------------------------------------------ netlist
class Netlist:
    def __init__(self, path, top, liberty):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        self.port_bit = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                key = f"{name}[{index}]" if width > 1 else name
                if port["direction"] == "input":
                    self.driver[bit] = ("port", key)
                else:
                    self.port_bit[key] = bit
        for name, cell in self.cells.items():
            if cell["type"] not in liberty:
                fail(f"cell {name} of type {cell['type']} is in no Liberty file")
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    pin_key = f"{pin}[{index}]" if len(bits) > 1 else pin
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin_key)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_key))

    def sequential(self, name):
        return self.liberty[self.cells[name]["type"]]["sequential"]

    def gate(self, name):
        return self.liberty[self.cells[name]["type"]]["gate"]

    def pin_bits(self, name, direction):
        cell = self.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != direction:
                continue
            for index, bit in enumerate(bits):
                yield (f"{pin}[{index}]" if len(bits) > 1 else pin), bit

    # A leaf clock gate is known by what it clocks, since its instance name
    # is a number that changes with every synthesis.
    def cell_key(self, name):
        if not self.gate(name) or not re.fullmatch(r"_\d+_", name):
            return name
        sinks = []
        for pin, bit in self.pin_bits(name, "output"):
            sinks += [self.cell_key(load) for load, _ in self.loads.get(bit, [])]
        return "gate:" + ",".join(sorted(sinks))

    def leaf(self, bit):
        if isinstance(bit, str):
            return ("const", bit)
        if bit not in self.driver:
            return ("undriven", bit)
        source = self.driver[bit]
        if source[0] == "port":
            return ("port", source[1])
        if self.sequential(source[1]):
            return ("pin", self.cell_key(source[1]), source[2])
        return None

    # Register, gate and macro inputs other than clocks, and output ports.
    def roots(self):
        roots = {}
        for name, cell in self.cells.items():
            if not self.sequential(name):
                continue
            clocks = self.liberty[cell["type"]]["clocks"]
            for pin, bit in self.pin_bits(name, "input"):
                if pin.split("[")[0] not in clocks:
                    roots[("pin", self.cell_key(name), pin)] = bit
        for key, bit in self.port_bit.items():
            roots[("port", key)] = bit
        return roots

    def cone(self, bits):
        cells = []
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if self.leaf(bit) is not None:
                continue
            name = self.driver[bit][1]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            stack += [input_bit for _, input_bit in self.pin_bits(name, "input")]
        return sorted(cells)


# ------------------------------------------------------------------ structure
# Each bit gets a number that is equal for equal structure over equal leaves,
# in both netlists.
class Structure:
    def __init__(self):
        self.numbers = {}

    def number(self, netlist, memo, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(top)
            if leaf is not None:
                memo[top] = self.numbers.setdefault(("leaf",) + leaf, len(self.numbers))
                stack.pop()
                continue
            _, name, pin = netlist.driver[top]
            inputs = list(netlist.pin_bits(name, "input"))
            missing = [input_bit for _, input_bit in inputs if input_bit not in memo]
            if missing:
                stack += missing
                continue
            # Sizes and buffers follow the timing of the whole netlist, so
            # they are left out of the structure.
            function = re.sub(r"_\d+$", "", netlist.cells[name]["type"])
            if function == "sg13g2_buf":
                memo[top] = memo[inputs[0][1]]
                stack.pop()
                continue
            key = (function, pin, tuple((p, memo[b]) for p, b in inputs))
            memo[top] = self.numbers.setdefault(key, len(self.numbers))
            stack.pop()
        return memo[bit]


# ------------------------------------------------------------------ proof
# Roots whose structure differs are compared by a SAT proof over the cut
# netlists, in which every leaf is an input and every root an output.
def cut_module(netlist, module, roots, leaf_names, root_names):
    # Wires are named after the module, so that equiv_make pairs ports only.
    cells = netlist.cone([bit for _, bit in roots])
    lines = [f"module {module} ("]
    ports = [f"  input {name}" for name in sorted(leaf_names.values())]
    ports += [f"  output {root_names[key]}" for key, _ in roots]
    lines.append(",\n".join(ports))
    lines.append(");")

    def signal(bit):
        leaf = netlist.leaf(bit)
        if leaf is None:
            return f"{module}_w{bit}"
        if leaf[0] == "const":
            return "1'b1" if leaf[1] == "1" else "1'b0"
        return leaf_names[leaf]

    wires = set()
    for name in cells:
        for _, bit in netlist.pin_bits(name, "output"):
            wires.add(bit)
    for bit in sorted(wires):
        lines.append(f"  wire {module}_w{bit};")
    for index, name in enumerate(cells):
        cell = netlist.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            pins.append(f".{pin}({signal(bits[0])})")
        lines.append(f"  {cell['type']} c{index} ({', '.join(pins)});")
    for key, bit in roots:
        lines.append(f"  assign {root_names[key]} = {signal(bit)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Random vectors on the leaves first: a root whose values differ has
# changed. The rest are proved equal at once by ABC on a miter of the cut
# netlists.
VECTORS = 512
MASK = (1 << VECTORS) - 1


def leaf_value(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] == "1" else 0
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(VECTORS)


def simulate(netlist, bits):
    values = {}
    stack = list(bits)
    while stack:
        bit = stack[-1]
        if bit in values:
            stack.pop()
            continue
        leaf = netlist.leaf(bit)
        if leaf is not None:
            values[bit] = leaf_value(leaf)
            stack.pop()
            continue
        _, name, pin = netlist.driver[bit]
        inputs = dict(netlist.pin_bits(name, "input"))
        missing = [input_bit for input_bit in inputs.values() if input_bit not in values]
        if missing:
            stack += missing
            continue
        function = netlist.liberty[netlist.cells[name]["type"]]["functions"].get(pin)
        if function is None:
            fail(f"{netlist.cells[name]['type']} has no function on {pin}")
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b0\b", "0", re.sub(r"\b1\b", str(MASK), expression))
        scope = {input_pin: values[input_bit] for input_pin, input_bit in inputs.items()}
        values[bit] = eval(expression, {"__builtins__": {}}, scope) & MASK
        stack.pop()
    return values


def prove(base, revised, keys, base_roots, revised_roots, liberty_path, work):
    os.makedirs(work, exist_ok=True)
    root_names = {key: f"root{index}" for index, key in enumerate(keys)}
    leaf_names = {}
    for netlist, roots in ((base, base_roots), (revised, revised_roots)):
        bits = [roots[key] for key in keys]
        for name in netlist.cone(bits):
            bits += [bit for _, bit in netlist.pin_bits(name, "input")]
        for bit in bits:
            leaf = netlist.leaf(bit)
            if leaf is not None and leaf[0] != "const":
                leaf_names.setdefault(leaf, f"leaf{len(leaf_names)}")
    for leaf in leaf_names:
        if leaf[0] == "undriven":
            fail(f"a cone reads the undriven net {leaf[1]}")
    with open(os.path.join(work, "gold.v"), "w") as handle:
        handle.write(cut_module(base, "gold", [(k, base_roots[k]) for k in keys], leaf_names, root_names))
    with open(os.path.join(work, "gate.v"), "w") as handle:
        handle.write(cut_module(revised, "gate", [(k, revised_roots[k]) for k in keys], leaf_names, root_names))

    # one miter output for each root
    lines = ["module miter ("]
    ports = [f"  input {name}" for name in sorted(leaf_names.values())]
    ports += [f"  output difference{index}" for index in range(len(keys))]
    lines.append(",\n".join(ports) + "\n);")
    for side in ("gold", "gate"):
        lines += [f"  wire {side}_{root_names[key]};" for key in keys]
        connections = [f".{name}({name})" for name in sorted(leaf_names.values())]
        connections += [f".{root_names[key]}({side}_{root_names[key]})" for key in keys]
        lines.append(f"  {side} {side}_copy ({', '.join(connections)});")
    for index, key in enumerate(keys):
        lines.append(f"  assign difference{index} = gold_{root_names[key]} ^ gate_{root_names[key]};")
    lines.append("endmodule")
    with open(os.path.join(work, "miter.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty_path}\n")
        handle.write(f"read_verilog {work}/gold.v {work}/gate.v {work}/miter.v\n")
        handle.write("hierarchy -top miter\n")
        handle.write("flatten -wb\n")
        handle.write("techmap\n")
        handle.write("opt -fast\n")
        handle.write("aigmap\n")
        handle.write(f"write_aiger -zinit -map {work}/miter.map {work}/miter.aig\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the miter was not built (see {work}/miter.log)")
    outputs = {}
    for line in open(os.path.join(work, "miter.map")):
        found = re.match(r"output (\d+) \d+ difference(\d+)$", line.strip())
        if found:
            outputs[int(found.group(2))] = int(found.group(1))
    if len(outputs) != len(keys):
        fail(f"the miter has {len(outputs)} outputs for {len(keys)} inputs")

    # Functional reduction proves most outputs constant; each one left is
    # settled by SAT on its own cone.
    reduced = os.path.join(work, "reduced.aig")
    log = abc(f"read_aiger {work}/miter.aig; strash; fraig -C 100000; write_aiger {reduced}", work, "fraig")
    literals = aiger_outputs(reduced)
    if len(literals) != len(keys):
        fail(f"the reduced miter has {len(literals)} outputs for {len(keys)} inputs")
    differing = []
    for index, key in enumerate(keys):
        literal = literals[outputs[index]]
        if literal == 0:
            continue
        log = abc(f"read_aiger {reduced}; cone -O {outputs[index]}; sat -C 1000000", work, f"sat{index}")
        if re.search(r"^UNSATISFIABLE", log, re.M):
            continue
        if re.search(r"^SATISFIABLE", log, re.M):
            differing.append(key)
            continue
        fail(f"SAT is undecided on {key} (see {work}/sat{index}.log)")
    return differing


def abc(commands, work, label):
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True)
    with open(os.path.join(work, f"{label}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ABC stopped (see {work}/{label}.log)")
    return result.stdout


def aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            fail(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


# ------------------------------------------------------------------ patch
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, arguments.top, liberty)
    revised = Netlist(arguments.revised, arguments.top, liberty)
    base_roots = base.roots()
    revised_roots = revised.roots()

    removed = sorted(set(base_roots) - set(revised_roots))
    if removed:
        fail(f"{len(removed)} register, gate or port inputs are gone, first {removed[0]}")

    # structure first
    structure = Structure()
    base_memo = {}
    revised_memo = {}
    added = []
    candidates = []
    for key in sorted(revised_roots):
        if key not in base_roots:
            added.append(key)
        elif structure.number(base, base_memo, base_roots[key]) != \
                structure.number(revised, revised_memo, revised_roots[key]):
            candidates.append(key)

    # then a proof of what structure could not match
    print(f"{len(candidates)} inputs differ in structure, {len(added)} are new", flush=True)
    proved = prove(base, revised, candidates, base_roots, revised_roots,
                   arguments.liberty[0], arguments.work) if candidates else []

    # Random vectors cross-check the proof: every input whose values differ
    # must be among those that the proof finds changed.
    base_values = simulate(base, [base_roots[key] for key in candidates])
    revised_values = simulate(revised, [revised_roots[key] for key in candidates])
    simulated = [key for key in candidates
                 if base_values[base_roots[key]] != revised_values[revised_roots[key]]]
    missed = [key for key in simulated if key not in proved]
    if missed:
        fail(f"{missed[0]} differs on random vectors but the proof finds it equal")
    differing = proved
    print(f"{len(differing)} changed by proof, {len(simulated)} of them on {VECTORS} random vectors", flush=True)

    changed = added + differing

    # new registers
    new_cells = sorted({key[1] for key in added if key[0] == "pin" and not key[1].startswith("gate:")})
    for key in added:
        if key[0] != "pin" or key[1].startswith("gate:"):
            fail(f"a new gate or port input cannot be patched: {key}")
    for name in new_cells:
        if revised.gate(name) or revised.cells[name]["type"].startswith("RM_"):
            fail(f"a new gate or macro cannot be patched: {name}")

    # cone copy
    # Synthesis buffers are left out of the copy, since the repair rounds
    # buffer the routed nets on their own parasitics.
    def buffer(name):
        return re.fullmatch(r"sg13g2_buf_\d+", revised.cells[name]["type"]) is not None

    cone = [name for name in revised.cone([revised_roots[key] for key in changed]) if not buffer(name)]
    instance = {name: f"eco2_{index}" for index, name in enumerate(cone)}

    def reference(bit):
        while revised.leaf(bit) is None and buffer(revised.driver[bit][1]):
            bit = revised.cells[revised.driver[bit][1]]["connections"]["A"][0]
        leaf = revised.leaf(bit)
        if leaf is None:
            _, name, pin = revised.driver[bit]
            return {"kind": "net", "name": f"{instance[name]}_{pin}"}
        if leaf[0] == "port":
            return {"kind": "port", "name": leaf[1]}
        if leaf[0] == "pin" and not leaf[1].startswith("gate:"):
            return {"kind": "pin", "inst": database_name(leaf[1]), "pin": leaf[2]}
        fail(f"a cone reads {leaf}, which the patch cannot join")

    cells = []
    for name in cone:
        cell = revised.cells[name]
        pins = {}
        for pin, bit in revised.pin_bits(name, "input"):
            pins[pin] = reference(bit)
        for pin, bit in revised.pin_bits(name, "output"):
            pins[pin] = {"kind": "net", "name": f"{instance[name]}_{pin}"}
        cells.append({"name": instance[name], "master": cell["type"], "from": name, "pins": pins})

    flops = []
    for name in new_cells:
        cell = revised.cells[name]
        clocks = liberty[cell["type"]]["clocks"]
        pins = {}
        clock = None
        for pin, bit in revised.pin_bits(name, "input"):
            if pin in clocks:
                source = revised.driver.get(bit)
                while source is not None and source[0] == "cell" and \
                        revised.cells[source[1]]["type"].startswith("sg13g2_buf"):
                    source = revised.driver.get(revised.cells[source[1]]["connections"]["A"][0])
                if source is None or source[0] != "port":
                    fail(f"the clock of {name} comes from no port")
                clock = source[1]
            else:
                pins[pin] = reference(bit)
        outputs = [pin for pin, _ in revised.pin_bits(name, "output")]
        flops.append({"name": database_name(name), "master": cell["type"], "clock": clock,
                      "pins": pins, "outputs": outputs})

    roots = []
    for key in differing:
        record = {"ref": reference(revised_roots[key])}
        if key[0] == "port":
            record.update({"kind": "port", "name": key[1]})
        elif key[1].startswith("gate:"):
            sinks = key[1][len("gate:"):].split(",")
            record.update({"kind": "gate", "sinks": [database_name(s) for s in sinks], "pin": key[2]})
        else:
            record.update({"kind": "pin", "inst": database_name(key[1]), "pin": key[2]})
        roots.append(record)

    with open(arguments.patch, "w") as handle:
        json.dump({"cells": cells, "flops": flops, "roots": roots}, handle, indent=1)

    # report
    types = {}
    for cell in cells:
        types[cell["master"]] = types.get(cell["master"], 0) + 1
    lines = [
        f"{'inputs compared':<40} {len(revised_roots):>8}",
        f"{'equal in structure':<40} {len(revised_roots) - len(added) - len(candidates):>8}",
        f"{'equal by proof (ABC fraig and sat)':<40} {len(candidates) - len(differing):>8}",
        f"{'changed':<40} {len(differing):>8}",
        f"{'new':<40} {len(added):>8}",
        f"{'cone cells to copy':<40} {len(cells):>8}",
        f"{'new registers':<40} {len(flops):>8}",
        "",
        "changed inputs",
    ]
    lines += [f"  {' '.join(str(part) for part in key)}" for key in differing]
    lines += ["", "new inputs"]
    lines += [f"  {' '.join(str(part) for part in key)}" for key in added]
    lines += ["", "cone cells by type"]
    lines += [f"  {master:<32} {count:>6}" for master, count in sorted(types.items())]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
