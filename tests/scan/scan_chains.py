#!/usr/bin/env python3
"""Scan chains of a routed netlist, and the set-up of their shift simulation."""

import argparse
import hashlib
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

TOKEN_PATTERN = re.compile(
    r"\\\S+|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|[A-Za-z_$][A-Za-z0-9_$]*|[0-9]+|[();,.#\[\]:{}=]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri", "var"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER_CELL = re.compile(r"^(BUFx|HB[0-9]x)")
INVERTER_CELL = re.compile(r"^INVx")
SCAN_FLOP_CELL = re.compile(r"^SDFHx")
CLOCK_GATE_CELL = re.compile(r"^ICGx")
# Flop outputs of the simulation copies change this long after the clock edge
# (ns), so that the zero-delay clock tree settles before any data moves.
FLOP_OUTPUT_DELAY_NS = 0.02


class TraceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(path):
    return [token for token in TOKEN_PATTERN.findall(strip_comments(path.read_text(errors="replace")))]


def bit_name(name, index=None):
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port -> (direction, msb, lsb) with msb/lsb None for a scalar
        self.port_order = []
        self.wires = {}          # name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit, ...]})
        self.assigns = []        # (left bits, right bits)

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [bit_name(port, index) for index in range(msb, lsb + step, step)]


class Parser:
    """Structural Verilog: declarations, cell instances and plain assigns."""

    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0

    def fail(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise TraceError(f"{self.path}: {message} near '{near}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "`timescale":
                while self.peek() not in (None, "module") and not self.peek().startswith("`"):
                    self.take()
                continue
            if token != "module":
                self.fail("text outside a module")
            module = self.module()
            found[module.name] = module
        if not found:
            raise TraceError(f"{self.path}: no module")
        return found

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range_(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",",) and token not in DECLARATIONS:
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        while self.peek() in TYPE_WORDS:
            self.take()
        msb, lsb = self.range_()
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, msb, lsb)
            else:
                module.wires[name] = (msb, lsb)
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        if "'" in token:
            self.take()
            return [f"constant:{token}"]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [bit_name(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [bit_name(name, high)]
        if name in module.ports and module.ports[name][1] is not None:
            return module.port_bits(name)
        if name in module.wires and module.wires[name][0] is not None:
            msb, lsb = module.wires[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assign of unequal widths")
            module.assigns.append((left, right))
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail("parameterized instance")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                self.fail(f"positional connection on {name}")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_cell_directions(paths):
    """Pin directions of every module in the cell and macro models."""
    directions = {}
    for path in paths:
        tokens = tokens_of(path)
        index = 0
        while index < len(tokens):
            if tokens[index] not in ("module", "primitive"):
                index += 1
                continue
            kind = tokens[index]
            name = tokens[index + 1]
            pins = {}
            direction = None
            depth = 0
            index += 2
            while index < len(tokens) and tokens[index] != "end" + kind:
                token = tokens[index]
                if token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif depth == 0:
                    if token in ("input", "output", "inout"):
                        direction = token
                    elif token == ";":
                        direction = None
                    elif direction and re.match(r"^[A-Za-z_]\w*$", token) and token not in TYPE_WORDS:
                        pins[token] = direction
                index += 1
            if kind == "module":
                directions[name] = pins
        if not directions:
            raise TraceError(f"{path}: no module")
    return directions


class Netlist:
    """Connectivity of one module, with assigns merged into their nets."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.directions = directions
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = defaultdict(list)       # net -> [(instance index, pin bit)]
        self.drivers = defaultdict(list)
        self.port_of = defaultdict(list)     # net -> [port bit]
        for port, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(port):
                net = self.find(bit)
                self.port_of[net].append((bit, direction))
                if direction == "input":
                    self.drivers[net].append(("port", bit))
        for number, (cell, name, pins) in enumerate(module.instances):
            pin_directions = self.pin_directions(cell, name)
            for pin, bits in pins.items():
                if pin not in pin_directions:
                    raise TraceError(f"{module.name}: pin {pin} of {name} ({cell}) is not in its model")
                pin_bits = self.pin_bits(cell, pin, len(bits))
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit.startswith("constant:"):
                        continue
                    net = self.find(bit)
                    if pin_directions[pin] == "output":
                        self.drivers[net].append((number, pin_bit))
                    else:
                        self.loads[net].append((number, pin_bit))

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        self.alias[bit] = root
        return root

    def union(self, a, b):
        root_a, root_b = self.find(a), self.find(b)
        if root_a != root_b:
            self.alias[root_a] = root_b

    def pin_directions(self, cell, name):
        if cell in self.blocks:
            block = self.blocks[cell].module
            return {port: direction for port, (direction, _, _) in block.ports.items()}
        if cell in self.directions:
            return self.directions[cell]
        raise TraceError(f"{self.module.name}: no model of {cell} (instance {name})")

    def pin_bits(self, cell, pin, width):
        if cell in self.blocks:
            bits = self.blocks[cell].module.port_bits(pin)
            if len(bits) != width:
                raise TraceError(f"{self.module.name}: {width} bits on {cell} pin {pin} of {len(bits)}")
            return bits
        if width == 1:
            return [pin]
        return [bit_name(pin, width - 1 - offset) for offset in range(width)]

    def instance(self, number):
        return self.module.instances[number]

    def net_of(self, number, pin_bit):
        cell, name, pins = self.instance(number)
        pin = pin_bit.split("[")[0]
        bits = pins.get(pin)
        if not bits:
            return None
        if len(bits) == 1:
            bit = bits[0]
        else:
            bit = bits[self.pin_bits(cell, pin, len(bits)).index(pin_bit)]
        return None if bit.startswith("constant:") else self.find(bit)


def base_cell(cell):
    return CELL_SUFFIX.sub("", cell)


def clock_source(netlist, net):
    """Follow a clock net back through buffers, inverters and clock gates to a port."""
    inverted = False
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inverted, f"net {net} has {len(drivers)} drivers"
        number, pin = drivers[0]
        if number == "port":
            return pin, inverted, None
        cell, name, _ = netlist.instance(number)
        kind = base_cell(cell)
        if BUFFER_CELL.match(kind) or INVERTER_CELL.match(kind):
            inverted ^= bool(INVERTER_CELL.match(kind))
            net = netlist.net_of(number, "A")
        elif CLOCK_GATE_CELL.match(kind):
            net = netlist.net_of(number, "CLK")
        else:
            return None, inverted, f"clock net {net} is driven by {name} ({cell})"
        if net is None:
            return None, inverted, f"clock input of {name} is open"
    return None, inverted, "clock path longer than 64 cells"


def next_stops(netlist, net, scan_out_port):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    stops = []
    queue = [(net, False)]
    seen = set()
    while queue:
        current, inverted = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for port, direction in netlist.port_of.get(current, []):
            if direction == "output" and port.split("[")[0] == scan_out_port:
                stops.append(("port", port, inverted))
        for number, pin in netlist.loads.get(current, []):
            cell, name, _ = netlist.instance(number)
            kind = base_cell(cell)
            if SCAN_FLOP_CELL.match(kind) and pin == "SI":
                stops.append(("flop", number, inverted))
            elif cell in netlist.blocks and pin.startswith("scan_in"):
                stops.append(("block", (number, pin), inverted))
            elif BUFFER_CELL.match(kind) or INVERTER_CELL.match(kind):
                output = netlist.net_of(number, "Y")
                if output is not None:
                    queue.append((output, inverted ^ bool(INVERTER_CELL.match(kind))))
    return stops


def trace_module(netlist, scan_in_port, scan_out_port):
    """Every chain from scan_in to scan_out, with its flops, inversions and clock."""
    module = netlist.module
    if scan_in_port not in module.ports or scan_out_port not in module.ports:
        raise TraceError(f"{module.name} has no {scan_in_port} or {scan_out_port} port")
    chains = []
    visited = set()
    for scan_in in sorted(module.port_bits(scan_in_port), key=lambda bit: int(bit.split("[")[-1].rstrip("]") or 0)):
        net = netlist.find(scan_in)
        length = 0
        inversions = 0
        clocks = set()
        first = last = None
        while True:
            stops = next_stops(netlist, net, scan_out_port)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {netlist.instance(item)[1] if kind == 'flop' else item}"
                                  for kind, item, _ in stops[:4])
                raise TraceError(f"chain from {scan_in} {'forks' if stops else 'ends'} at net {net}"
                                 f" after {length} flops{': ' + where if stops else ''}")
            kind, item, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                scan_out = item
                break
            if kind == "flop":
                cell, name, _ = netlist.instance(item)
                if item in visited:
                    raise TraceError(f"chain from {scan_in} passes {name} a second time")
                visited.add(item)
                source, clock_inverted, problem = clock_source(netlist, netlist.net_of(item, "CLK"))
                if problem:
                    raise TraceError(f"chain from {scan_in}: flop {name}: {problem}")
                if clock_inverted:
                    raise TraceError(f"chain from {scan_in}: flop {name} is clocked by inverted {source}")
                clocks.add(source)
                length += 1
                inversions += 1
                first = first or name
                last = name
                net = netlist.net_of(item, "QN")
                if net is None:
                    raise TraceError(f"chain from {scan_in} ends at the open QN of {name}")
                continue
            number, pin = item
            cell, name, _ = netlist.instance(number)
            summary = netlist.blocks[cell].chain_by_input.get(pin)
            if summary is None:
                raise TraceError(f"chain from {scan_in} enters {name}/{pin}, which starts no chain")
            if (number, pin) in visited:
                raise TraceError(f"chain from {scan_in} enters {name}/{pin} a second time")
            visited.add((number, pin))
            source, clock_inverted, problem = clock_source(netlist, netlist.net_of(number, summary["clock"]))
            if problem or clock_inverted:
                raise TraceError(f"chain from {scan_in}: clock of {name}: {problem or 'inverted'}")
            clocks.add(source)
            length += summary["length"]
            inversions += summary["inversions"]
            first = first or f"{name}/{summary['first']}"
            last = f"{name}/{summary['last']}"
            net = netlist.net_of(number, summary["scan_out"])
            if net is None:
                raise TraceError(f"chain from {scan_in}: {name}/{summary['scan_out']} is open")
        if len(clocks) > 1:
            raise TraceError(f"chain from {scan_in} mixes clocks {sorted(clocks)}")
        chains.append({
            "scan_in": scan_in, "scan_out": scan_out, "length": length,
            "inversions": inversions, "inverts": inversions % 2,
            "clock": clocks.pop() if clocks else None, "first": first, "last": last,
        })
    outputs = [chain["scan_out"] for chain in chains]
    if len(set(outputs)) != len(outputs):
        raise TraceError(f"two chains of {module.name} end on one output: {outputs}")
    return chains, visited


def count_scan_flops(netlist):
    flops = 0
    for cell, _, _ in netlist.module.instances:
        if cell in netlist.blocks:
            flops += netlist.blocks[cell].flop_count
        elif SCAN_FLOP_CELL.match(base_cell(cell)):
            flops += 1
    return flops


class Block:
    """A traced hardened block, as its parent sees it."""

    def __init__(self, netlist, chains):
        self.module = netlist.module
        self.flop_count = count_scan_flops(netlist)
        self.chain_by_input = {}
        for chain in chains:
            if chain["clock"] is None:
                raise TraceError(f"{self.module.name}: chain from {chain['scan_in']} has no flop")
            self.chain_by_input[chain["scan_in"]] = chain


def describe(path):
    digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
    return f"{path} (written {written}, sha256 {digest})"


def load_netlist(path, top, directions, blocks):
    print(f"reading {describe(path)}")
    modules = Parser(path).modules()
    if top not in modules:
        raise TraceError(f"{path}: no module {top}")
    for name in modules:
        if name != top and name not in directions:
            directions[name] = {port: direction for port, (direction, _, _) in modules[name].ports.items()}
    return Netlist(modules[top], directions, blocks)


def copy_cell_models(model_dir, out_dir):
    """Copies of the kit's RVT models for each threshold, with named primitives and a flop delay."""
    out_dir.mkdir(parents=True, exist_ok=True)
    copies = []
    models = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not models:
        raise TraceError(f"no cell models in {model_dir}")
    for model in models:
        text = model.read_text()
        lines = []
        for number, line in enumerate(text.splitlines()):
            # name every primitive instance, which the simulator requires
            line = re.sub(r"^(\s*altos_[a-z_0-9]+) \(", rf"\1 udp_{number} (", line)
            lines.append(line)
        text = "\n".join(lines) + "\n"
        # delay each flop's output behind its primitive
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({FLOP_OUTPUT_DELAY_NS}) (\2, \3);",
                      text, flags=re.M)
        for vt in ("R", "L", "SL"):
            copy = text
            if vt != "R":
                copy = re.sub(r"^primitive.*?^endprimitive", "", copy, flags=re.S | re.M)
                copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", copy)
            path = out_dir / f"{model.stem}_{vt}.v"
            path.write_text(copy)
            copies.append(path)
    empty = (model_dir / "empty.v").read_text()
    for vt in ("R", "L", "SL"):
        path = out_dir / f"physical_{vt}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", empty))
        copies.append(path)
    # list the RVT copies first, since they alone define the primitives
    return sorted(copies, key=lambda path: (not path.stem.endswith("_R"), path.name))


def testbench_setup(module, chains, pattern_extra):
    """Parameters of the chains and the design's instance, for the testbench."""
    lengths = [chain["length"] for chain in chains]
    pattern_bits = max(lengths) + pattern_extra
    width = len(module.port_bits("scan_in"))

    def index_of(bit):
        return int(re.search(r"\[(\d+)\]$", bit).group(1))

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int PATTERN_BITS = {pattern_bits};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int IN_BIT[CHAINS] = {array(index_of(chain['scan_in']) for chain in chains)};",
        f"localparam int OUT_BIT[CHAINS] = {array(index_of(chain['scan_out']) for chain in chains)};",
        f"localparam int LENGTH[CHAINS] = {array(lengths)};",
        f"localparam bit INVERTS[CHAINS] = {array(chain['inverts'] for chain in chains)};",
        f"localparam bit ON_HCLK[CHAINS] = {array(int(chain['clock'] == 'hclk') for chain in chains)};",
    ]
    connections = []
    for port in module.port_order:
        direction, msb, _ = module.ports[port]
        if port in ("clk", "hclk", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            width_of = 1 if msb is None else len(module.port_bits(port))
            connections.append(f"    .{port}({width_of}'b0)")
        else:
            connections.append(f"    .{port}()")
    instance = [f"{module.name} dut (", ",\n".join(connections), ");"]
    return "\n".join(lines) + "\n", "\n".join(instance) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="the level's routed or placed netlist")
    parser.add_argument("--top", required=True, help="module to trace")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block's own netlist, traced first")
    parser.add_argument("--cell-models", type=Path, required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--macro-model", action="append", type=Path, default=[], help="a macro's model")
    parser.add_argument("--expect-chains", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--clock", default="clk", help="clock port of every chain not named by --chain-clock")
    parser.add_argument("--chain-clock", action="append", default=[], metavar="SCAN_IN=CLOCK",
                        help="clock port of the chain that starts at a scan input")
    parser.add_argument("--pattern-extra", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--out", type=Path, required=True, help="folder for the chains and the set-up")
    parser.add_argument("--files", action="append", default=[], help="more files for the simulator's list")
    args = parser.parse_args()

    try:
        args.out.mkdir(parents=True, exist_ok=True)
        cells = copy_cell_models(args.cell_models, args.out / "cells")
        directions = read_cell_directions(cells + args.macro_model)
        print(f"read pin directions of {len(directions)} cells and macros")

        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            print(f"tracing the chains of block {name} in {path}")
            block_netlist = load_netlist(Path(path), name, dict(directions), {})
            block_chains, _ = trace_module(block_netlist, "scan_in", "scan_out")
            for chain in block_chains:
                print(f"  {name} {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops, "
                      f"{chain['inversions']} inversions, on {chain['clock']}")
            blocks[name] = Block(block_netlist, block_chains)

        print(f"tracing the chains of {args.top} in {args.netlist}")
        netlist = load_netlist(args.netlist, args.top, directions, blocks)
        chains, _ = trace_module(netlist, "scan_in", "scan_out")
        for number, chain in enumerate(chains):
            print(f"  chain {number}: {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops, "
                  f"{chain['inversions']} inversions ({'inverting' if chain['inverts'] else 'true'}), "
                  f"on {chain['clock']}, {chain['first']} .. {chain['last']}")

        problems = []
        chain_clocks = dict(entry.split("=", 1) for entry in args.chain_clock)
        if len(chains) != args.expect_chains:
            problems.append(f"{len(chains)} chains, expected {args.expect_chains}")
        for chain in chains:
            if chain["length"] == 0:
                problems.append(f"{chain['scan_in']} reaches {chain['scan_out']} through no flop")
            elif chain["clock"] != chain_clocks.get(chain["scan_in"], args.clock):
                problems.append(f"chain from {chain['scan_in']} is clocked from {chain['clock']}, expected "
                                f"{chain_clocks.get(chain['scan_in'], args.clock)}")
        total = count_scan_flops(netlist)
        stitched = sum(chain["length"] for chain in chains)
        print(f"{stitched} of {total} scan flops lie on the chains")
        if stitched != total:
            problems.append(f"{total - stitched} scan flops lie on no chain")
        if problems:
            raise TraceError("; ".join(problems))

        setup, instance = testbench_setup(netlist.module, chains, args.pattern_extra)
        (args.out / "scan_setup.svh").write_text(setup)
        (args.out / "scan_dut.svh").write_text(instance)
        (args.out / "chains.json").write_text(json.dumps(
            {"netlist": str(args.netlist), "top": args.top, "chains": chains}, indent=1) + "\n")
        netlists = [entry.partition("=")[2] for entry in args.block] + [str(args.netlist)]
        files = [str(path) for path in cells + args.macro_model] + netlists + args.files
        (args.out / "files.f").write_text(f"+incdir+{args.out}\n" + "\n".join(files) + "\n")
        print(f"wrote the chains and the simulation set-up to {args.out}")
    except (TraceError, OSError, ValueError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
