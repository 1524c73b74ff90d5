#!/usr/bin/env python3
"""Floorplan and scan check of both placed levels"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from layout_db import inside, overlap, placed_box, read_def, read_lefs

TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 75.0
CHANNEL_MAX = 12.0
HALO_MIN = 0.9
SCAN_EN_FANOUT_MAX = 32
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
ASPECT_RANGE = (2.4, 2.6)
REGION_GRID = {"spine": 0.432, "ahb_corner": 0.216}
TOP_REGIONS = ("spine", "ahb_corner")
TOP_CHANNELS = ("west", "slices_0_1", "slices_2_3", "south_strip", "north_strip")
CHANNEL_CELLS = re.compile(r"^(BUF|INV|HB\d|TAPCELL|FILLER|DECAP)")
FILL_CELLS = re.compile(r"^(FILLER|DECAP)")


class Checker:
    def __init__(self, pending, key_suffix=""):
        self.pending = pending
        self.key_suffix = key_suffix
        self.failed = []

    def check(self, key, passed, detail):
        level, _, item = key.partition(".")
        key = f"{level}{self.key_suffix}.{item}"
        if passed:
            print(f"PASS {key}: {detail}")
        elif key in self.pending:
            print(f"MISS {key}: {detail} (pending: {self.pending[key]})")
        else:
            print(f"FAIL {key}: {detail}")
            self.failed.append(key)


def read_pending(path):
    pending = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1] if len(words) > 1 else ""
    return pending


def read_groups(path):
    """Members of each group in a DEF's GROUPS section."""
    text = Path(path).read_text()
    match = re.search(r"^GROUPS\s+\d+\s*;(.*?)^END GROUPS", text, re.S | re.M)
    if match is None:
        raise ValueError(f"{path}: no GROUPS section")
    groups = {}
    for statement in match.group(1).split(";"):
        words = statement.replace("\\", "").split()
        if len(words) >= 2 and words[0] == "-":
            names = words[2:words.index("+")] if "+" in words else words[2:]
            groups[words[1]] = set(names)
    return groups


def die_goal(limits):
    """The die area goal of a limits file, or None."""
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal["max"]
    return None


def check_outline(checker, level, layout, limits):
    die = layout.die
    area = (die[2] - die[0]) * (die[3] - die[1])
    goal = die_goal(limits)
    checker.check(f"{level}.die_area", goal is not None and area <= goal,
                  f"die {area:,.0f} um2, goal die_area_um2 {goal}")


def utilization(layout, macros, box, include_unplaced):
    """Cells (centre inside), taps and macros (clipped) over the box, in percent."""
    used = 0.0
    for component in layout.components.values():
        macro = macros[component.master]
        # Leave out the fill and decap cells that routing adds, so that a
        # routed DEF gives the placement's figure
        if FILL_CELLS.match(component.master):
            continue
        if component.status == "UNPLACED":
            if include_unplaced and not macro.kind.startswith("BLOCK"):
                used += macro.width * macro.height
            continue
        outline = placed_box(component, macro)
        if macro.kind.startswith("BLOCK"):
            used += overlap(outline, box)
        elif inside(((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2), box):
            used += macro.width * macro.height
    area = (box[2] - box[0]) * (box[3] - box[1])
    return 100.0 * used / area


def routing_limit(flow_script):
    """Upper signal layer that a placement script sets."""
    match = re.search(r"set_routing_layers\s+-signal\s+M\d+-(M\d+)", flow_script.read_text())
    return match.group(1) if match else None


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0


def std_cell(macro):
    return not macro.kind.startswith("BLOCK")


def drivers_and_loads(layout, macros):
    """For each net its driving (component, pin) and its loads; ports count as components named PIN."""
    drivers = {}
    loads = {}
    pin_nets = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                port = layout.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = macros[layout.components[component].master]
            direction = master.pins.get(pin, "")
            pin_nets[(component, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    return drivers, loads, pin_nets


def clock_port(layout, macros, drivers, pin_nets, component):
    """Port that clocks a flop, through buffers, inverters and clock gates."""
    net = pin_nets.get((component, "CLK"))
    for _ in range(32):
        if net is None or net not in drivers:
            return None
        driver, pin = drivers[net]
        if driver == "PIN":
            return pin
        master = layout.components[driver].master
        net = pin_nets.get((driver, "CLK")) if master.startswith("ICG") else pin_nets.get((driver, "A"))
    return None


def passes(master):
    """Cells that a scan or data path may cross on its way: buffers and inverters."""
    return master.startswith(("BUF", "INV", "HB"))


def reach(layout, loads, pin_nets, net, wanted_pin):
    """Loads on wanted_pin, and ports, that a net reaches through buffers and inverters."""
    found = []
    ports = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        ports += [pin for component, pin in layout.nets.get(net, []) if component == "PIN"]
        for component, pin in loads.get(net, []):
            master = layout.components[component].master
            if pin == wanted_pin and master.startswith("SDFH"):
                found.append(component)
            elif passes(master):
                stack.append(pin_nets.get((component, "Y")))
    return found, ports


def trace_chains(layout, macros, ports):
    """Follow each scan_in port through SI and QN to a scan_out port."""
    drivers, loads, pin_nets = drivers_and_loads(layout, macros)
    chains = {}
    for scan_in, scan_out in ports:
        net = scan_in
        order = []
        seen = set()
        ends = False
        while True:
            flops, reached_ports = reach(layout, loads, pin_nets, net, "SI")
            if not flops:
                ends = scan_out in reached_ports
                break
            if len(flops) != 1 or flops[0] in seen:
                break
            seen.add(flops[0])
            order.append(flops[0])
            net = pin_nets.get((flops[0], "QN"))
        chains[scan_in] = (order, ends)
    return chains, drivers, loads, pin_nets


def check_chains(checker, level, layout, macros, ports, clocks):
    chains, drivers, loads, pin_nets = trace_chains(layout, macros, ports)
    flops = {name for name, component in layout.components.items() if component.master.startswith("SDFH")}
    stitched = [flop for order, ends in chains.values() for flop in order]
    for (scan_in, scan_out), clock in zip(ports, clocks):
        order, ends = chains[scan_in]
        checker.check(f"{level}.chain_{scan_in}", ends and order,
                      f"{scan_in} -> {scan_out}: {len(order)} flops, {'reaches' if ends else 'does not reach'} {scan_out}")
        domains = {clock_port(layout, macros, drivers, pin_nets, flop) for flop in order}
        checker.check(f"{level}.chain_{scan_in}_clock", domains == {clock},
                      f"{scan_in} flops clocked by {sorted(str(domain) for domain in domains)}, plan {clock}")
        if order:
            checker.check(f"{level}.chain_{scan_in}_end", "first_stage" not in order[-1],
                          f"{scan_in} ends on {order[-1]}")
    checker.check(f"{level}.chain_cover", len(stitched) == len(set(stitched)) == len(flops),
                  f"{len(set(stitched))} of {len(flops)} scan flops on chains, {len(stitched) - len(set(stitched))} twice")

    # A synchronizer's first stage must be followed by the flop it feeds
    successor = {}
    for order, ends in chains.values():
        for first, second in zip(order, order[1:]):
            successor[first] = second
    bad = []
    for flop in flops:
        if "first_stage" not in flop:
            continue
        follower = successor.get(flop)
        fed, reached_ports = reach(layout, loads, pin_nets, pin_nets.get((flop, "QN")), "D")
        if follower is None or follower not in fed:
            bad.append(flop)
    checker.check(f"{level}.chain_synchronizers", not bad,
                  f"{len(bad)} synchronizer first stages not followed by their second stage"
                  + (f", first {bad[0]}" if bad else ""))

    # scan_en must reach every scan enable through a buffer tree
    root = "scan_en"
    fanout = len(loads.get(root, []))
    reached = 0
    stack = [root]
    while stack:
        net = stack.pop()
        for component, pin in loads.get(net, []):
            master = layout.components[component].master
            if passes(master):
                stack.append(pin_nets.get((component, "Y")))
            elif pin in ("SE", "scan_en"):
                reached += 1
    wanted = sum(1 for (component, pin), net in pin_nets.items() if pin in ("SE", "scan_en"))
    checker.check(f"{level}.scan_en_tree", fanout <= SCAN_EN_FANOUT_MAX and reached == wanted,
                  f"scan_en drives {fanout} loads, reaches {reached} of {wanted} scan enables")


def check_supply_pins(checker, level, layout, top_supply_layer):
    layers = set()
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            layers.add(pin.layer)
    wires = {layer for net, layer, box in layout.special_wires}
    highest = max(wires, key=layer_number) if wires else ""
    checker.check(f"{level}.supply_layer", highest == top_supply_layer,
                  f"supply wires up to {highest}, limit top_supply_layer {top_supply_layer}")
    return layers


def check_signal_layers(checker, level, layout, flow_dir, limits):
    top_layer = limits["routing"]["top_layer"]
    flow_layer = routing_limit(flow_dir / level / "place.tcl")
    checker.check(f"{level}.routing_layers", flow_layer == top_layer,
                  f"placement routes signals up to {flow_layer}, limit top_layer {top_layer}")
    high = [pin.name for pin in layout.pins.values()
            if pin.use == "SIGNAL" and layer_number(pin.layer) > layer_number(top_layer)]
    checker.check(f"{level}.pin_layers", not high, f"{len(high)} signal pins above {top_layer}")


def slice_checks(checker, build, flow_dir, signoff_dir, macros, placed_def):
    level = "alb_slice"
    folder = build / level / "layout"
    limits = tomllib.loads((signoff_dir / f"{level}.limits.toml").read_text())
    start = read_def(folder / "floorplan.def")
    placed = read_def(placed_def or folder / "place.def")
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"{level}: outline {width:.3f} x {height:.3f} um")
    check_outline(checker, level, placed, limits)

    # utilization
    figure = utilization(start, macros, die, True)
    checker.check(f"{level}.utilization", abs(figure - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {figure:.1f}%, plan {TARGET_UTILIZATION:.0f}%")
    figure = utilization(placed, macros, die, False)
    checker.check(f"{level}.placed_utilization", figure <= PLACED_UTILIZATION_MAX,
                  f"placed utilization {figure:.1f}%, at most {PLACED_UTILIZATION_MAX:.0f}%")

    # macros
    rams = sorted((name, component) for name, component in placed.components.items()
                  if component.master == "fakeram_256x128")
    files = sorted((name, component) for name, component in placed.components.items()
                   if component.master == "fakeregfile_128x64")
    pipe = lambda name: int(re.search(r"pipe[^0-9]*([0-9]+)", name).group(1))
    ram_orients = {pipe(name): set() for name, component in rams}
    for name, component in rams:
        ram_orients[pipe(name)].add(component.orient)
    checker.check(f"{level}.path_set_orientation", ram_orients == {0: {"N"}, 1: {"FN"}},
                  f"path-set macros by pipe {ram_orients}, plan pipe 0 R0 and pipe 1 MY")
    inner = max(placed_box(c, macros[c.master])[2] for n, c in rams if pipe(n) == 0)
    outer = min(placed_box(c, macros[c.master])[0] for n, c in rams if pipe(n) == 1)
    checker.check(f"{level}.path_set_columns", abs(inner - outer) < 0.001 and len(rams) == 4,
                  f"{len(rams)} path-set macros, columns meet at {inner:.3f} and {outer:.3f} um")
    file_place = []
    for name, component in files:
        box = placed_box(component, macros[component.master])
        wanted = ("FN", die[0]) if pipe(name) == 0 else ("N", die[2])
        edge = box[0] if pipe(name) == 0 else box[2]
        file_place.append(component.orient == wanted[0] and abs(edge - wanted[1]) < 0.001 and box[3] < height / 2)
    checker.check(f"{level}.flow_table_place", len(files) == 4 and all(file_place),
                  f"{sum(file_place)} of {len(files)} flow-table macros at their pipe's outer south corner, pins inward")

    # keep-outs
    near = []
    for name, component in placed.components.items():
        macro = macros[component.master]
        if not std_cell(macro) or component.master.startswith("TAPCELL"):
            continue
        box = placed_box(component, macro)
        for ram_name, ram in rams + files:
            ram_box = placed_box(ram, macros[ram.master])
            grown = (ram_box[0] - HALO_MIN, ram_box[1] - HALO_MIN, ram_box[2] + HALO_MIN, ram_box[3] + HALO_MIN)
            if overlap(box, grown) > 0:
                near.append(name)
                break
    checker.check(f"{level}.halo", not near, f"{len(near)} cells within {HALO_MIN} um of a macro")
    facing = 0
    for name, component in rams:
        box = placed_box(component, macros[component.master])
        pin_x = box[0] if component.orient == "N" else box[2]
        for kind, soft, blockage in placed.blockages:
            if kind == "PLACEMENT" and soft and blockage[1] <= box[1] + 0.01 and blockage[3] >= box[3] - 0.01 \
                    and min(abs(blockage[0] - pin_x), abs(blockage[2] - pin_x)) < 3.0:
                facing += 1
                break
    checker.check(f"{level}.pin_keepouts", facing == len(rams),
                  f"{facing} of {len(rams)} path-set pin edges have a keep-out strip")

    # pins
    rules = [(r"hdr_|dec_|scan_|smp_", "south"), (r"cong_in", "west"), (r"cong_out", "east"),
             (r"clk$|rst_n$|cfg_", "north")]
    wrong = []
    for pin in placed.pins.values():
        if pin.use != "SIGNAL":
            continue
        edge = next((side for pattern, side in rules if re.match(pattern, pin.name)), None)
        if edge is None or pin.edge(die) != edge:
            wrong.append(f"{pin.name} on {pin.edge(die) or 'no edge'}")
    checker.check(f"{level}.pin_sides", not wrong, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))
    pipe_wrong = []
    per_pipe = {"hdr_valid": 1, "hdr_ready": 1, "hdr_data": 96, "dec_valid": 1, "dec_err": 1, "dec_port": 6,
                "dec_group": 9}
    for pin in placed.pins.values():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        if match and match.group(1) in per_pipe:
            number = int(match.group(2)) // per_pipe[match.group(1)]
            if (pin.x < width / 2) != (number == 0):
                pipe_wrong.append(pin.name)
    checker.check(f"{level}.pipe_pins", not pipe_wrong,
                  f"{len(pipe_wrong)} header or decision pins on the other pipe's half")
    skew = [bit for bit in range(512)
            if abs(placed.pins[f"cong_in[{bit}]"].y - placed.pins[f"cong_out[{bit}]"].y) > 0.001]
    checker.check(f"{level}.congestion_rows", not skew, f"{len(skew)} congestion bits with in and out at different heights")

    # layers and scan
    check_signal_layers(checker, level, placed, flow_dir, limits)
    supply_layers = check_supply_pins(checker, level, placed, limits["routing"]["top_supply_layer"])
    checker.check(f"{level}.supply_pins", supply_layers == {"M6"}, f"supply pins on {sorted(supply_layers)}, plan M6")
    ports = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(4)]
    check_chains(checker, level, placed, macros, ports, ["clk"] * 4)


def top_checks(checker, build, flow_dir, signoff_dir, macros, placed_def):
    level = "maracas_alb"
    folder = build / level / "layout"
    limits = tomllib.loads((signoff_dir / f"{level}.limits.toml").read_text())
    plan = json.loads((folder / "floorplan.regions.json").read_text())
    start = read_def(folder / "floorplan.def")
    placed = read_def(placed_def or folder / "place.def")
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"{level}: die {width:.3f} x {height:.3f} um ({width / height:.2f} to 1)")

    # outline: shape and area
    aspect = width / height
    checker.check(f"{level}.aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"die {aspect:.3f} to 1, plan {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    check_outline(checker, level, placed, limits)

    # every region and channel of the plan, and no other
    checker.check(f"{level}.region_names", sorted(plan["regions"]) == sorted(TOP_REGIONS)
                  and sorted(plan["channels"]) == sorted(TOP_CHANNELS),
                  f"regions {sorted(plan['regions'])}, channels {sorted(plan['channels'])}")

    # starting utilization of each region: its group's cells, with the taps
    # and macros that stand in it, over its area; the rounding of the
    # region's width to its grid is allowed
    groups = read_groups(folder / "floorplan.def")
    own_used = 0.0
    for name in TOP_REGIONS:
        box = plan["regions"][name]
        area = (box[2] - box[0]) * (box[3] - box[1])
        used = 0.0
        for component in start.components.values():
            macro = macros[component.master]
            if component.master == "alb_slice":
                continue
            if macro.kind.startswith("BLOCK"):
                used += overlap(placed_box(component, macro), box)
            elif component.name in groups.get(name, ()):
                used += macro.width * macro.height
            elif component.status != "UNPLACED":
                outline = placed_box(component, macro)
                if inside(((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2), box):
                    used += macro.width * macro.height
        figure = 100.0 * used / area
        own_used += used
        tolerance = TARGET_UTILIZATION * REGION_GRID[name] / (box[2] - box[0])
        checker.check(f"{level}.utilization_{name}", abs(figure - TARGET_UTILIZATION) <= tolerance,
                      f"starting utilization of {name} {figure:.2f}%, plan {TARGET_UTILIZATION:.0f}% "
                      f"within {tolerance:.2f} (one {REGION_GRID[name]} um step of its {box[2] - box[0]:.3f} um width)")
    ungrouped = [component.name for component in start.components.values()
                 if std_cell(macros[component.master]) and component.status == "UNPLACED"
                 and not any(component.name in members for members in groups.values())]
    checker.check(f"{level}.fenced", not ungrouped,
                  f"{len(ungrouped)} unplaced cells in no region's group"
                  + (f", first {ungrouped[0]}" if ungrouped else ""))
    for name, box in plan["regions"].items():
        figure = utilization(placed, macros, box, False)
        checker.check(f"{level}.placed_utilization_{name}", figure <= PLACED_UTILIZATION_MAX,
                      f"{name} placed utilization {figure:.1f}%, at most {PLACED_UTILIZATION_MAX:.0f}%")

    # channels: at most 12 um across, and nothing in them but port buffers,
    # repeaters, clock buffers, taps and fill
    own_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in plan["regions"].values())
    for name, box in plan["channels"].items():
        across = min(box[2] - box[0], box[3] - box[1])
        own_area += (box[2] - box[0]) * (box[3] - box[1])
        checker.check(f"{level}.channel_{name}_width", across <= CHANNEL_MAX,
                      f"{across:.3f} um across, at most {CHANNEL_MAX:.0f}")
        kinds = {}
        wrong = []
        for component in placed.components.values():
            macro = macros[component.master]
            if not std_cell(macro) or component.status == "UNPLACED" \
                    or overlap(placed_box(component, macro), box) <= 0:
                continue
            kind = CHANNEL_CELLS.match(component.master)
            kinds[kind.group(1) if kind else "other"] = kinds.get(kind.group(1) if kind else "other", 0) + 1
            if kind is None:
                wrong.append(f"{component.name} ({component.master})")
        held = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "nothing"
        checker.check(f"{level}.channel_{name}_cells", not wrong,
                      f"holds {held}" + (f"; not allowed: {', '.join(wrong[:3])}" if wrong else ""))

    # whole own area, regions and channels, for information
    for component in start.components.values():
        macro = macros[component.master]
        if std_cell(macro) and component.status != "UNPLACED" and not any(
                component.name in members for members in groups.values()):
            outline = placed_box(component, macro)
            centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
            if any(inside(centre, box) for box in plan["channels"].values()):
                own_used += macro.width * macro.height
    print(f"INFO {level}.own_area: regions and channels {own_area:,.0f} um2, "
          f"starting utilization {100 * own_used / own_area:.1f}%")

    # slices and counters
    slices = sorted((name, component) for name, component in placed.components.items()
                    if component.master == "alb_slice")
    orients = [component.orient for name, component in slices]
    order = [name for name, component in sorted(slices, key=lambda item: item[1].x)]
    checker.check(f"{level}.slice_orientation", orients == ["FN", "FN", "N", "N"]
                  and order == [f"u_slice{index}" for index in range(4)],
                  f"slices west to east {order}, orientations {orients}, plan MY MY R0 R0")
    spine = plan["regions"]["spine"]
    counters = [component for component in placed.components.values() if component.master == "fakeram_256x64"]
    inside_spine = [component for component in counters
                    if overlap(placed_box(component, macros[component.master]), spine)
                    > macros[component.master].width * macros[component.master].height - 0.01]
    checker.check(f"{level}.counters", len(counters) == 2 and len(inside_spine) == 2,
                  f"{len(inside_spine)} of {len(counters)} counter macros inside the spine")

    # pins
    boxes = {name: placed_box(component, macros[component.master]) for name, component in slices}
    widths = {"hdr_valid": 1, "hdr_ready": 1, "hdr_data": 96, "dec_valid": 1, "dec_err": 1, "dec_port": 6,
              "dec_group": 9, "scan_in": 2, "scan_out": 2}
    wrong = []
    for pin in placed.pins.values():
        if pin.use != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin.name)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin.name, 0)
        edge = pin.edge(die)
        if name in widths and not (name.startswith("scan") and bit >= 16):
            slice_box = boxes[f"u_slice{bit // (2 * widths[name])}"]
            good = edge == "south" and slice_box[0] <= pin.x <= slice_box[2]
        elif name == "occ_data":
            good = edge == "north" and spine[0] <= pin.x <= spine[2] and pin.layer in ("M5", "M7")
        elif name == "clk":
            good = edge == "north" and spine[0] <= pin.x <= spine[2]
        else:
            good = edge == "west"
        if not good:
            wrong.append(f"{pin.name} on {edge or 'no edge'} at {pin.x:.2f}")
    checker.check(f"{level}.pin_sides", not wrong, f"{len(wrong)} pins off their edge or slice"
                  + (f", first {wrong[0]}" if wrong else ""))

    # straps stop short of the occupancy pins
    zone_x = [pin.x for name, pin in placed.pins.items() if name.startswith("occ_data")]
    crossing = [wire for net, layer, wire in placed.special_wires
                if layer in ("M5", "M7") and wire[3] > die[3] - 1.0 and wire[2] > min(zone_x) and wire[0] < max(zone_x)]
    checker.check(f"{level}.pin_zone", not crossing, f"{len(crossing)} supply wires on M5 or M7 in the occupancy pin zone")

    # bump mesh: every bump column on the die has at least two M9 straps of
    # each rail under its 16 um pad, a whole 1.6 um feed point from its edge
    pad_reach = (16.0 - 1.6) / 2
    straps = {net: sorted({round((wire[0] + wire[2]) / 2, 3) for wire_net, layer, wire in placed.special_wires
                           if layer == "M9" and wire_net == net and wire[3] - wire[1] > BUMP_PITCH})
              for net in ("VDD", "VSS")}
    bump_columns = [BUMP_OFFSET + BUMP_PITCH * i for i in range(int((die[2] - BUMP_OFFSET) // BUMP_PITCH) + 1)
                    if BUMP_OFFSET + BUMP_PITCH * i + 8.0 <= die[2]]
    short = [f"{net} at x = {column:g}" for column in bump_columns for net in ("VDD", "VSS")
             if sum(1 for x in straps[net] if abs(x - column) <= pad_reach) < 2]
    checker.check(f"{level}.bump_mesh", bool(bump_columns) and not short,
                  f"{len(bump_columns)} bump columns, {len(short)} rails with fewer than two M9 straps under the pad"
                  + (f", first {short[0]}" if short else ""))

    # layers and scan
    check_signal_layers(checker, level, placed, flow_dir, limits)
    check_supply_pins(checker, level, placed, limits["routing"]["top_supply_layer"])
    ports = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in (16, 17, 18, 19)]
    check_chains(checker, level, placed, macros, ports, ["clk", "clk", "clk", "hclk"])


def main():
    parser = argparse.ArgumentParser(description="Hold the placed levels to the floorplan and scan plan.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--flow", type=Path, default=Path("flow"))
    parser.add_argument("--signoff", type=Path, default=Path("signoff"))
    parser.add_argument("--lef", action="append", required=True, help="every LEF that the layouts use")
    parser.add_argument("--level", action="append", choices=["alb_slice", "maracas_alb"])
    parser.add_argument("--placed", action="append", default=[], metavar="LEVEL=DEF",
                        help="a level's DEF to check in place of its placed DEF, such as an ECO's final DEF")
    parser.add_argument("--key-suffix", default="", help="added to each level's name in the keys, such as _port_disable")
    args = parser.parse_args()

    placed_defs = {}
    for item in args.placed:
        level, _, path = item.partition("=")
        if level not in ("alb_slice", "maracas_alb") or not path:
            parser.error(f"--placed {item}: expected alb_slice=DEF or maracas_alb=DEF")
        placed_defs[level] = Path(path)
    macros = read_lefs(args.lef)
    checker = Checker(read_pending(args.signoff / "pending"), args.key_suffix)
    levels = args.level or ["alb_slice", "maracas_alb"]
    for level in levels:
        print(f"check_floorplan: {level}" + (f" on {placed_defs[level]}" if level in placed_defs else ""))
        try:
            (slice_checks if level == "alb_slice" else top_checks)(checker, args.build, args.flow, args.signoff,
                                                                   macros, placed_defs.get(level))
        except (OSError, KeyError, ValueError, AttributeError) as error:
            checker.check(f"{level}.readable", False, f"could not check: {error!r}")
    if checker.failed:
        print(f"check_floorplan: FAIL ({len(checker.failed)}: {', '.join(checker.failed)})")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
