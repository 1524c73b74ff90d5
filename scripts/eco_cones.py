#!/usr/bin/env python3
"""Changed logic cones of a functional ECO"""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Library:
    """Pin directions and output functions of the cells, from Liberty"""

    def __init__(self):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        self.sequential = set()
        self.clock_gates = set()

    def read(self, path):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in read_text(path).splitlines():
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
            if match:
                cell = match.group(1)
                cell_depth = depth
                self.directions[cell]
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", text):
                    self.sequential.add(cell)
                elif text.startswith("clock_gating_integrated_cell"):
                    self.clock_gates.add(cell)
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        self.directions[cell][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        self.functions[cell][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def known(self, master):
        return master in self.directions


class Netlist:
    """One flat module of a gate-level netlist"""

    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.order = []
        self.modules = {}
        self.parse(read_text(path), top)

    def parse(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        module = None
        while position < count:
            start = position
            while position < count and tokens[position] != ";":
                position += 1
            statement = tokens[start:position]
            position += 1
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = statement[1]
                self.modules[module] = {}
                if module == top:
                    self.ports = {}
                continue
            if head == "endmodule":
                module = None
                if len(statement) > 1:
                    position = start + 1
                continue
            if module is None:
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declare(module, head, statement[1:])
            elif module == top:
                if head == "assign":
                    raise SystemExit(f"{self.path}: assign statements are not read: {' '.join(statement)}")
                self.instance(statement)
        if top not in self.modules:
            raise SystemExit(f"{self.path}: no module {top}")

    def declare(self, module, kind, words):
        width = None
        if words and words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = word[1:] if word.startswith("\\") else word
            if width is not None:
                self.ranges[(module, name)] = width
            if kind != "wire":
                self.modules[module][name] = (kind, width)

    def bits(self, module, name):
        width = self.ranges.get((module, name))
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words, module):
        """Bits of a connection, most significant first"""
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                for index in range(int(size) - 1, -1, -1):
                    bits.append(("const", (number >> index) & 1))
                position += 1
                continue
            name = word[1:] if word.startswith("\\") else word
            if position + 1 < len(words) and words[position + 1] == "[":
                bits.append(("net", f"{name}[{words[position + 2]}]"))
                position += 4
                continue
            bits.extend(("net", bit) for bit in self.bits(module, name))
            position += 1
        return bits

    def instance(self, statement):
        master = statement[0]
        name = statement[1]
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(statement[position + 3:end], self.top_module)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position = end + 1
        self.instances[name] = (master, pins)
        self.order.append(name)

    top_module = None


def load(path, top):
    Netlist.top_module = top
    netlist = Netlist(path, top)
    for name, (kind, width) in netlist.modules[top].items():
        for bit in netlist.bits(top, name):
            netlist.ports[bit] = kind
    return netlist


def pin_direction(library, netlist, master, pin):
    base = pin.split("[")[0]
    direction = library.directions.get(master, {}).get(base)
    if direction is None and master in netlist.modules:
        declared = netlist.modules[master].get(base)
        direction = declared[0] if declared else None
    if direction is None:
        raise SystemExit(f"{netlist.path}: no direction for {master}/{pin}")
    return direction


class Graph:
    """Drivers and loads of every net, and the kind of every instance"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, kind in netlist.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in netlist.instances.items():
            self.kind[name] = self.classify(master)
            for pin, (sort, value) in pins.items():
                if sort != "net":
                    continue
                if pin_direction(library, netlist, master, pin) == "output":
                    self.driver[value] = ("pin", name, pin)
                else:
                    self.loads[value].append(("pin", name, pin))

    def classify(self, master):
        if master in self.library.clock_gates:
            return "gate"
        if master in self.library.sequential:
            return "flop"
        if not self.library.known(master) or not self.library.functions.get(master):
            return "block"
        outputs = [pin for pin, kind in self.library.directions[master].items() if kind == "output"]
        functions = [self.library.functions[master].get(pin) for pin in outputs]
        if all(function in ("0", "1") for function in functions):
            return "tie"
        return "logic"

    def function(self, master, pin):
        inputs = sorted(pin for pin, kind in self.library.directions[master].items() if kind == "input")
        return (self.library.functions[master][pin], tuple(inputs))


class Keys:
    """Structural keys shared by several netlists: equal key, equal logic"""

    def __init__(self):
        self.table = {}
        self.inverted = {}

    def intern(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.table)
            self.table[key] = found
        return found


class Logic:
    """Python form and truth table of a Liberty function"""

    cache = {}

    @classmethod
    def compile(cls, function, inputs):
        found = cls.cache.get((function, inputs))
        if found is None:
            words = []
            for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", function):
                if token == "!":
                    words.append("~")
                elif token == "*":
                    words.append("&")
                elif token == "+":
                    words.append("|")
                elif token in "()":
                    words.append(token)
                elif token in inputs:
                    words.append(f"v[{inputs.index(token)}]")
                elif token in ("0", "1"):
                    words.append("0" if token == "0" else "-1")
                else:
                    raise SystemExit(f"cannot read the function {function}")
            found = eval("lambda v: " + " ".join(words))
            cls.cache[(function, inputs)] = found
        return found

    @classmethod
    def rows(cls, function, inputs):
        code = cls.compile(function, inputs)
        rows = []
        for row in range(1 << len(inputs)):
            values = [(row >> index) & 1 for index in range(len(inputs))]
            if code(values) & 1:
                rows.append("".join(str(value) for value in values))
        return rows


def walk(graph):
    """Every driven net in topological order, each with its leaf or its gate"""
    order = []
    info = {}
    netlist = graph.netlist

    def describe(net):
        driver = graph.driver.get(net)
        if driver is None:
            return ("leaf", ("undriven", net))
        if driver[0] == "port":
            return ("leaf", ("port", driver[1]))
        _, name, pin = driver
        master, pins = netlist.instances[name]
        kind = graph.kind[name]
        if kind == "tie":
            return ("leaf", ("const", graph.library.functions[master][pin]))
        if kind != "logic":
            return ("leaf", ("output", name, pin))
        function, inputs = graph.function(master, pin)
        return ("gate", function, inputs, [pins[p] for p in inputs])

    for start in list(graph.driver):
        if start in info:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in info:
                stack.pop()
                continue
            described = describe(net)
            if described[0] == "gate":
                pending = [bit[1] for bit in described[3] if bit[0] == "net" and bit[1] not in info]
                if pending:
                    stack.extend(pending)
                    continue
            info[net] = described
            order.append(net)
            stack.pop()
    return order, info


def simulate(order, info, leaf_word, mask):
    """Values of every net for random leaf values, one pattern a bit"""
    values = {}
    for net in order:
        described = info[net]
        if described[0] == "leaf":
            values[net] = leaf_word(described[1])
            continue
        _, function, inputs, bits = described
        words = [(mask if bit[1] else 0) if bit[0] == "const" else values[bit[1]] for bit in bits]
        values[net] = Logic.compile(function, inputs)(words) & mask
    return values


def net_keys(graph, keys):
    """Key of every net, from its leaves (ports, register and macro outputs) up"""
    memo = {}
    netlist = graph.netlist

    def leaf_or_gate(net):
        driver = graph.driver.get(net)
        if driver is None:
            return ("undriven", net), None
        if driver[0] == "port":
            return ("port", driver[1]), None
        _, name, pin = driver
        master, pins = netlist.instances[name]
        kind = graph.kind[name]
        if kind == "tie":
            return ("const", graph.library.functions[master][pin]), None
        if kind != "logic":
            return ("output", name, pin), None
        inputs = sorted(p for p in pins if pin_direction(graph.library, netlist, master, p) == "input")
        return None, (master, pin, inputs, pins)

    for start in list(graph.driver):
        if start in memo:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            leaf, gate = leaf_or_gate(net)
            if leaf is not None:
                memo[net] = keys.intern(leaf)
                stack.pop()
                continue
            master, pin, inputs, pins = gate
            pending = [pins[p][1] for p in inputs if pins[p][0] == "net" and pins[p][1] not in memo]
            if pending:
                stack.extend(pending)
                continue
            parts = []
            for p in inputs:
                sort, value = pins[p]
                parts.append(keys.intern(("const", str(value))) if sort == "const" else memo[value])
            function = graph.function(master, pin)
            if len(parts) == 1 and function[0].strip("() ") == function[1][0]:
                # buffers are transparent
                memo[net] = parts[0]
            elif len(parts) == 1 and function[0].replace(" ", "") in (f"(!{function[1][0]})", f"!{function[1][0]}"):
                # an inverter of an inverter is its input
                inner = keys.inverted.get(parts[0])
                if inner is None:
                    memo[net] = keys.intern(("not", parts[0]))
                    keys.inverted[memo[net]] = parts[0]
                else:
                    memo[net] = inner
            else:
                memo[net] = keys.intern(("gate", function, tuple(parts)))
            stack.pop()
    return memo


def endpoints(graph, memo, keys):
    """Key of every input of a register, clock gate or macro, and of every output port"""
    found = {}
    netlist = graph.netlist

    def key_of(bit):
        sort, value = bit
        if sort == "const":
            return keys.intern(("const", str(value)))
        return memo.get(value, keys.intern(("undriven", value)))

    for name, (master, pins) in netlist.instances.items():
        if graph.kind[name] in ("logic", "tie"):
            continue
        for pin, bit in pins.items():
            if pin_direction(graph.library, netlist, master, pin) == "input":
                found[("pin", name, pin)] = key_of(bit)
    for name, kind in netlist.ports.items():
        if kind == "output":
            found[("port", name)] = key_of(("net", name))
    return found


class Layout:
    """The routed database's netlist, in which the patched cones are joined"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.graph = Graph(netlist, library)

    def has(self, name):
        return name in self.netlist.instances

    def same_function(self, name, master, pin, library):
        if not self.has(name):
            return False
        layout_master = self.netlist.instances[name][0]
        if self.graph.kind[name] != "logic":
            return False
        return self.graph.function(layout_master, pin) == Graph.function(self.graph, master, pin)

    def input_port(self, port):
        """The net that logic reads for an input port: its port buffer's output, if it has one"""
        loads = self.graph.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] == "pin":
            _, name, pin = loads[0]
            master = self.netlist.instances[name][0]
            if master.startswith("BUF") and pin == "A":
                return ["pin", name, "Y"]
        return ["port", port]

    def output_sink(self, port):
        """The pin that drives an output port: its port buffer's input, if it has one"""
        driver = self.graph.driver.get(port)
        if driver is not None and driver[0] == "pin":
            _, name, pin = driver
            master = self.netlist.instances[name][0]
            if master.startswith("BUF") and pin == "Y":
                return ["pin", name, "A"]
        return ["port", port]


def scan_twin(master):
    match = re.match(r"DFFHQN(x\d+)_(ASAP7_75t_\w+)$", master)
    if not match:
        raise SystemExit(f"no scan twin for the new register's cell {master}")
    return f"SDFH{match.group(1)}_{match.group(2)}"


class Prover:
    """Proves pairs of base and patched signals equal, by SAT sweeping in ABC"""

    def __init__(self, abc, work, base, patched):
        self.abc = abc
        self.work = work
        self.sides = (base, patched)
        self.runs = 0

    def write(self, path, order_info, outputs, inputs):
        order, info = order_info
        names = {}
        lines = []
        cone = set()
        stack = [bit[1] for _, bit in outputs if bit[0] in ("net", "not")]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            described = info.get(net)
            if described is not None and described[0] == "gate":
                stack.extend(bit[1] for bit in described[3] if bit[0] == "net")

        def name_of(bit):
            if bit[0] == "const":
                return "constant_one" if bit[1] else "constant_zero"
            described = info.get(bit[1])
            if described is None or described[0] == "leaf":
                leaf = ("undriven", bit[1]) if described is None else described[1]
                if leaf[0] == "const":
                    return "constant_one" if leaf[1] == "1" else "constant_zero"
                return inputs[leaf]
            return names.setdefault(bit[1], f"n{len(names)}")

        for net in order:
            if net not in cone or info[net][0] != "gate":
                continue
            _, function, pins, bits = info[net]
            lines.append(".names " + " ".join(name_of(bit) for bit in bits) + " " + name_of(("net", net)))
            lines.extend(f"{row} 1" for row in Logic.rows(function, pins))
        for output, bit in outputs:
            if bit[0] == "not":
                lines.append(f".names {name_of(('net', bit[1]))} {output}")
                lines.append("0 1")
            else:
                lines.append(f".names {name_of(bit)} {output}")
                lines.append("1 1")
        with open(path, "w") as out:
            out.write(".model cones\n")
            out.write(".inputs " + " ".join(sorted(inputs.values())) + "\n")
            out.write(".outputs " + " ".join(output for output, _ in outputs) + "\n")
            out.write(".names constant_zero\n.names constant_one\n1\n")
            out.write("\n".join(lines) + "\n.end\n")

    def prove(self, pairs, canaries):
        """Indices of the pairs ((base bit), (patched bit)) that are proved equal. Pairs known
        to differ go along, and none of them may come out proved."""
        if not pairs:
            return set()
        checked = list(pairs) + list(canaries)
        proved = self.sweep(checked)
        wrong = [index for index in proved if index >= len(pairs)]
        if wrong:
            raise SystemExit(f"the equivalence sweep proved {len(wrong)} pairs that differ in simulation")
        return proved

    def sweep(self, pairs):
        self.runs += 1
        inputs = {}
        for side, index in ((0, 0), (1, 1)):
            order, info = self.sides[side]
            for pair in pairs:
                stack = [pair[index][1]] if pair[index][0] in ("net", "not") else []
                seen = set()
                while stack:
                    net = stack.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    described = info.get(net)
                    if described is None:
                        inputs.setdefault(("undriven", net), f"i{len(inputs)}")
                    elif described[0] == "leaf":
                        if described[1][0] != "const":
                            inputs.setdefault(described[1], f"i{len(inputs)}")
                    else:
                        stack.extend(bit[1] for bit in described[3] if bit[0] == "net")
        paths = [f"{self.work}/prove{self.runs}_{side}.blif" for side in ("base", "patched")]
        for side in (0, 1):
            # ABC orders the miter's outputs by name, so the names sort as the pairs do
            outputs = [(f"o{index:08d}", pair[side]) for index, pair in enumerate(pairs)]
            self.write(paths[side], self.sides[side], outputs, inputs)
        result = f"{self.work}/prove{self.runs}_miter.blif"
        script = f"miter -m {paths[0]} {paths[1]}; fraig -C 20000; write_blif {result}"
        run = subprocess.run([self.abc, "-c", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise SystemExit(f"the equivalence sweep failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        return self.constant_zero_outputs(result, len(pairs))

    @staticmethod
    def constant_zero_outputs(path, count):
        text = open(path).read().replace("\\\n", " ")
        outputs = []
        covers = {}
        current = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == ".outputs":
                outputs.extend(words[1:])
            elif words[0] == ".names":
                current = words[1:]
                covers[current[-1]] = (current[:-1], [])
            elif not words[0].startswith(".") and current is not None:
                covers[current[-1]][1].append(line.strip())
        if len(outputs) != count:
            raise SystemExit(f"the equivalence sweep wrote {len(outputs)} outputs for {count} pairs")
        proved = set()
        for index, output in enumerate(outputs):
            fanin, rows = covers.get(output, ([], []))
            if not fanin and all(row in ("0", "") for row in rows):
                proved.add(index)
        return proved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the base release's final database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--work", required=True, help="folder for the equivalence sweeps")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the simulation")
    parser.add_argument("--tcl", required=True, help="edits for the layout script")
    parser.add_argument("--report", required=True, help="summary in JSON")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    library = Library()
    for path in args.lib:
        library.read(path)
    print(f"eco_cones: read {len(library.directions)} cells from {len(args.lib)} Liberty files")

    base = load(args.base, args.top)
    patched = load(args.patched, args.top)
    layout = Layout(load(args.layout, args.top), library)
    print(f"eco_cones: base {len(base.instances)} cells, patched {len(patched.instances)}, "
          f"layout {len(layout.netlist.instances)}")
    if base.ports != patched.ports:
        added = sorted(set(patched.ports) - set(base.ports))
        removed = sorted(set(base.ports) - set(patched.ports))
        raise SystemExit(f"the patch changes the ports: added {added[:8]}, removed {removed[:8]}")

    # Structural keys: equal keys are equal logic
    keys = Keys()
    base_graph = Graph(base, library)
    patched_graph = Graph(patched, library)
    base_memo = net_keys(base_graph, keys)
    patched_memo = net_keys(patched_graph, keys)
    base_ends = endpoints(base_graph, base_memo, keys)
    patched_ends = endpoints(patched_graph, patched_memo, keys)

    # Random simulation of both netlists on the same leaf values
    mask = (1 << args.patterns) - 1
    generator = random.Random(1)
    leaf_words = {}

    # A quarter of the patterns each has its bits at 1 with a chance of 1/2, 1/16, 15/16 and
    # 63/64, so that conditions on many bits at once (a level of 0xFF) occur in the simulation.
    quarter = args.patterns // 4

    def biased(ones_in_64):
        word = 0
        for _ in range(quarter):
            word = (word << 1) | (generator.randrange(64) < ones_in_64)
        return word

    def leaf_word(leaf):
        if leaf[0] == "const":
            return mask if leaf[1] == "1" else 0
        if leaf not in leaf_words:
            word = generator.getrandbits(quarter)
            for ones in (4, 60, 63):
                word = (word << quarter) | biased(ones)
            leaf_words[leaf] = word
        return leaf_words[leaf]

    base_walk = walk(base_graph)
    patched_walk = walk(patched_graph)
    base_values = simulate(*base_walk, leaf_word, mask)
    patched_values = simulate(*patched_walk, leaf_word, mask)
    prover = Prover(args.abc, args.work, base_walk, patched_walk)

    def bit_value(bit, values):
        if bit[0] == "const":
            return mask if bit[1] else 0
        return values.get(bit[1], leaf_word(("undriven", bit[1])))

    def end_bit(netlist, end):
        return ("net", end[1]) if end[0] == "port" else netlist.instances[end[1]][1][end[2]]

    # Registers, clock gates and macros by name
    def held(graph):
        return {name for name, kind in graph.kind.items() if kind in ("flop", "gate", "block")}

    base_held = held(base_graph)
    patched_held = held(patched_graph)
    new_cells = sorted(patched_held - base_held)
    removed_cells = sorted(base_held - patched_held)
    for name in new_cells:
        if patched_graph.kind[name] not in ("flop", "gate"):
            raise SystemExit(f"the patch adds {patched.instances[name][0]} {name}; "
                             "only new registers and clock gates are placed")
    for name in removed_cells:
        if not layout.has(name):
            raise SystemExit(f"removed cell {name} is not in the layout")
    for name in sorted(patched_held & base_held):
        if not layout.has(name):
            raise SystemExit(f"{name} is in both netlists but not in the layout")
        if base.instances[name][0] != patched.instances[name][0] and patched_graph.kind[name] != "flop":
            raise SystemExit(f"{name} changes its cell from {base.instances[name][0]} "
                             f"to {patched.instances[name][0]}")

    # Endpoints whose logic differs: by structure, then by simulation, then by proof
    differing = sorted(end for end, key in patched_ends.items()
                       if (end[0] == "port" or end[1] in base_held) and base_ends.get(end) != key)
    simulated = [end for end in differing
                 if bit_value(end_bit(base, end), base_values) != bit_value(end_bit(patched, end), patched_values)]
    candidates = [end for end in differing if end not in set(simulated)]
    canaries = [(end_bit(base, end), end_bit(patched, end)) for end in simulated[:16]]
    proved = prover.prove([(end_bit(base, end), end_bit(patched, end)) for end in candidates], canaries)
    unproved = [end for index, end in enumerate(candidates) if index not in proved]
    changed = sorted(simulated + unproved)
    print(f"eco_cones: {len(differing)} endpoints differ in structure: {len(simulated)} differ in simulation, "
          f"{len(proved)} proved equal, {len(unproved)} not proved")
    for end in changed:
        if end[0] == "pin" and end[2] in ("CLK", "clk"):
            raise SystemExit(f"the patch changes the clock of {end[1]}; only data cones are replaced")

    # Nets of the base that the layout still holds, by structural key and by
    # signature. A cell of the layout keeps its synthesized name, but repairs of
    # the release rewired some inverters under their old names (120 of 20,907
    # named slice nets), so a layout net is taken only where it simulates as
    # the base's net does.
    layout_values = simulate(*walk(layout.graph), leaf_word, mask)
    moved_names = 0
    layout_nets = {}
    layout_signatures = {}
    for net, key in base_memo.items():
        driver = base_graph.driver.get(net)
        if driver is None:
            continue
        found = None
        if driver[0] == "port":
            found = layout.input_port(driver[1])
        else:
            _, name, pin = driver
            kind = base_graph.kind[name]
            if kind == "logic" and layout.same_function(name, base.instances[name][0], pin, library):
                found = ["pin", name, pin]
            elif kind in ("flop", "gate", "block") and name in patched_held:
                found = ["pin", name, pin]
        if found is None:
            continue
        if found[0] == "pin":
            layout_net = layout.netlist.instances[found[1]][1].get(found[2])
            if layout_net is None or layout_net[0] != "net" \
                    or layout_values.get(layout_net[1]) != base_values.get(net):
                moved_names += 1
                continue
        layout_nets.setdefault(key, found)
        signature = base_values.get(net)
        if signature not in (None, 0, mask):
            layout_signatures.setdefault(signature, (net, found))

    print(f"eco_cones: {len(layout_nets)} base nets held by the layout, {moved_names} named cells "
          "of the layout left out because they compute something else there")

    # Copy the patched cones, joined to the layout's nets where the logic is the same
    banned = set()
    for attempt in range(1, 6):
        cells = []
        connections = []
        nets = []
        copied = {}
        constants = {}
        cuts = {}
        reused = set()

        def new_net():
            name = f"{args.prefix}_net_{len(nets)}"
            nets.append(name)
            return ["new", name]

        new_outputs = {}
        for name in new_cells:
            master, pins = patched.instances[name]
            for pin, (sort, value) in pins.items():
                if sort == "net" and pin_direction(library, patched, master, pin) == "output":
                    new_outputs[value] = new_net()

        def constant(value):
            value = int(value)
            if value not in constants:
                cell = f"{args.prefix}_tie_{len(constants)}"
                cells.append([cell, "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"])
                constants[value] = new_net()
                connections.append([cell, "H" if value else "L", constants[value]])
            return constants[value]

        def reference(bit):
            if bit[0] == "const":
                return constant(bit[1])
            net = bit[1]
            if net in new_outputs:
                return new_outputs[net]
            if net in copied:
                return copied[net]
            key = patched_memo.get(net)
            if key is not None and key in layout_nets:
                reused.add(net)
                return layout_nets[key]
            signature = patched_values.get(net)
            if net not in banned and signature in layout_signatures:
                base_net, found = layout_signatures[signature]
                cuts[net] = ("net", base_net)
                return found
            if net not in banned and signature is not None and signature ^ mask in layout_signatures:
                base_net, found = layout_signatures[signature ^ mask]
                cuts[net] = ("not", base_net)
                cell = f"{args.prefix}_cell_{len(cells)}"
                cells.append([cell, "INVx1_ASAP7_75t_R"])
                copied[net] = new_net()
                connections.append([cell, "Y", copied[net]])
                connections.append([cell, "A", found])
                return copied[net]
            driver = patched_graph.driver.get(net)
            if driver is None:
                raise SystemExit(f"patched net {net} has no driver")
            if driver[0] == "port":
                return layout.input_port(driver[1])
            _, name, pin = driver
            kind = patched_graph.kind[name]
            master, pins = patched.instances[name]
            if kind == "tie":
                return constant(library.functions[master][pin])
            if kind != "logic":
                return ["pin", name, pin]
            cell = f"{args.prefix}_cell_{len(cells)}"
            cells.append([cell, master])
            inputs = []
            for cell_pin, cell_bit in sorted(pins.items()):
                if pin_direction(library, patched, master, cell_pin) == "output":
                    if cell_bit[0] == "net":
                        copied[cell_bit[1]] = new_net()
                        connections.append([cell, cell_pin, copied[cell_bit[1]]])
                else:
                    inputs.append((cell_pin, cell_bit))
            for cell_pin, cell_bit in inputs:
                connections.append([cell, cell_pin, reference(cell_bit)])
            return copied[net]

        sinks = []
        for end in changed:
            target = reference(end_bit(patched, end))
            sink = layout.output_sink(end[1]) if end[0] == "port" else ["pin", end[1], end[2]]
            sinks.append([sink, target])

        registers = []
        for name in new_cells:
            master, pins = patched.instances[name]
            clock = None
            output = ["none"]
            for pin, bit in sorted(pins.items()):
                if pin_direction(library, patched, master, pin) == "output":
                    if bit[0] == "net":
                        output = new_outputs[bit[1]]
                    continue
                if pin == "CLK":
                    driver = patched_graph.driver.get(bit[1])
                    if driver is None:
                        raise SystemExit(f"new register {name} has an undriven clock")
                    clock = ["port", driver[1]] if driver[0] == "port" else ["pin", driver[1], driver[2]]
                    if clock[0] == "pin" and not layout.has(clock[1]) and clock[1] not in new_cells:
                        raise SystemExit(f"new register {name} is clocked by {clock[1]}, which the layout lacks")
                    continue
                connections.append([name, pin, reference(bit)])
            if patched_graph.kind[name] == "gate":
                registers.append([name, master, clock, output, "GCLK"])
            else:
                registers.append([name, scan_twin(master), clock, output, "QN"])

        # Prove every join by signature, and copy again past those that fail
        pairs = sorted(cuts.items())
        proved = prover.prove([(base_bit, ("net", net)) for net, base_bit in pairs], canaries)
        failed = [net for index, (net, _) in enumerate(pairs) if index not in proved]
        print(f"eco_cones: copy {attempt}: {len(cells)} cells, {len(reused)} nets joined by structure, "
              f"{len(pairs)} by signature, {len(failed)} of those not proved")
        for net in failed[:12]:
            base_net = cuts[net][1]
            print(f"eco_cones:   not proved: patched {net} ({bin(patched_values[net]).count('1')} ones, "
                  f"{patched_graph.driver.get(net)}) against base {base_net} ({base_graph.driver.get(base_net)})")
        if not failed:
            break
        banned.update(failed)
    else:
        raise SystemExit("joins by signature still fail after five copies")

    # Write the edits as Tcl lists
    def tcl(value):
        if isinstance(value, (list, tuple)):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py\n")
        out.write(f"set eco_prefix {tcl(args.prefix)}\n")
        out.write("set eco_nets " + tcl(nets) + "\n")
        out.write("set eco_cells " + tcl(cells) + "\n")
        out.write("set eco_registers " + tcl(registers) + "\n")
        out.write("set eco_connections " + tcl(connections) + "\n")
        out.write("set eco_sinks " + tcl(sinks) + "\n")
        out.write("set eco_removed " + tcl(removed_cells) + "\n")

    # Group the changed endpoints by bus for the record
    groups = defaultdict(int)
    for end in changed:
        name = re.sub(r"\[\d+\]", "[*]", end[1].split("$")[0])
        groups[name if end[0] == "port" else f"{name}/{end[2]}"] += 1
    summary = {
        "endpoints_differing_in_structure": len(differing),
        "endpoints_proved_equal": len(candidates) - len(unproved),
        "endpoints_changed": len(changed),
        "endpoints_changed_in_simulation": len(simulated),
        "endpoints_not_proved": len(unproved),
        "new_registers": new_cells,
        "removed_registers": removed_cells,
        "copied_cells": len(cells),
        "nets_joined_by_structure": len(reused),
        "nets_joined_by_proof": len(cuts),
        "changed_groups": dict(sorted(groups.items())),
    }
    with open(args.report, "w") as out:
        json.dump(summary, out, indent=1)
    for name, count in sorted(groups.items()):
        print(f"eco_cones: changed {name} x{count}")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(new_cells)} registers added, "
          f"{len(removed_cells)} removed, {len(cells)} cells copied")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
