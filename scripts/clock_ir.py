#!/usr/bin/env python3
"""IR drop at the clock cells, summed over the top and the slices."""

import argparse
import csv
import gzip
import json
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ("Instance", "Layer", "X location", "Y location", "Voltage")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|HB[0-9]|CKINV|CKBUF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG")
PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def plain(name):
    return name.replace("\\", "")


def describe(path):
    return f"{path} (written {time.strftime('%Y-%m-%d %H:%M', time.localtime(path.stat().st_mtime))})"


def need(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"no {what} at {path}")
    return path


class Def:
    """Units, die, components, supply pin shapes and clock nets of a DEF file."""

    def __init__(self, path):
        self.path = need(path, "DEF")
        self.units = None
        self.die = None
        self.components = {}
        self.pin_shapes = defaultdict(list)
        self.clock_members = set()
        self.clock_nets = 0
        section = None
        statement = []
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                        statement = []
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        self.die = numbers
                    continue
                if section == "NETS":
                    self.net_line(line, words, statement)
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        self.component(text)
                    else:
                        self.pin(text)
        if self.units is None or self.die is None or not self.components:
            raise CheckError(f"{path}: no units, die area or components")

    def component(self, text):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            name, master, _, x, y, orient = match.groups()
            self.components[plain(name)] = (master, int(x), int(y), orient)
        elif re.match(r"\s*-\s+", text):
            raise CheckError(f"{self.path}: unplaced or unreadable component: {text.strip()[:120]}")

    def pin(self, text):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match or match.group(2) not in NETS:
            return
        for port in text.split("+ PORT")[1:]:
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not place:
                raise CheckError(f"{self.path}: supply pin {match.group(1)} has a port with no place")
            x0, y0, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if orient != "N":
                raise CheckError(f"{self.path}: supply pin {match.group(1)} is placed {orient}, only N is read")
            for layer, x1, y1, x2, y2 in re.findall(
                    r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                self.pin_shapes[match.group(2)].append(
                    (layer, x0 + int(x1), y0 + int(y1), x0 + int(x2), y0 + int(y2)))

    def net_line(self, line, words, statement):
        if words[0] == "-":
            statement.clear()
            statement.append(False)
        if not statement:
            return
        if re.search(r"\+\s*USE\s+CLOCK\b", line):
            statement[0] = True
        for instance, _ in PAIR.findall(line):
            if instance != "PIN" and not re.fullmatch(r"-?\d+|\*", instance):
                statement.append(plain(instance))
        if line.rstrip().endswith(";"):
            if statement[0]:
                self.clock_nets += 1
                self.clock_members.update(statement[1:])
            statement.clear()

    def clock_cells(self):
        """Buffers, inverters and gates on the clock nets, and every clock gate."""
        cells = {}
        for name, (master, x, y, _) in self.components.items():
            if (name in self.clock_members and CLOCK_CELL.match(master)) or CLOCK_GATE.match(master):
                cells[name] = (master, x, y)
        return cells

    def microns(self, value):
        return value / self.units


def read_voltages(path, supply):
    """Drop of each row of a voltage file, as a share of the supply in %."""
    need(path, "voltage file")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in VOLTAGE_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(missing)} in {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            if None in row:
                raise CheckError(f"{path}:{number}: more fields than the header names")
            try:
                rows.append({"instance": plain(row["Instance"] or ""), "layer": row["Layer"],
                             "x": float(row["X location"]), "y": float(row["Y location"]),
                             "volts": float(row["Voltage"])})
            except (TypeError, ValueError):
                raise CheckError(f"{path}:{number}: unreadable row {row}")
    if not rows:
        raise CheckError(f"{path}: no rows")
    net = path.name.split(".")[0]
    for row in rows:
        drop = supply - row["volts"] if net == "VDD" else row["volts"]
        if drop < -1e-9:
            raise CheckError(f"{path}: {row['volts']} V at ({row['x']}, {row['y']}) lies outside the rail, "
                             f"so the supply of {supply} V is not the run's")
        row["pct"] = 100 * drop / supply
    return rows


def worst_by_instance(rows):
    worst = {}
    for row in rows:
        if row["instance"] and row["pct"] > worst.get(row["instance"], -1):
            worst[row["instance"]] = row["pct"]
    return worst


def transform(point, placement, size):
    """A point of the slice in the top's coordinates, for the orientations the floorplan uses."""
    x, y = point
    origin_x, origin_y, orient = placement
    width, height = size
    moves = {"N": (x, y), "MY": (width - x, y), "FN": (width - x, y), "MX": (x, height - y),
             "FS": (x, height - y), "S": (width - x, height - y)}
    if orient not in moves:
        raise CheckError(f"slice orientation {orient} is not read")
    dx, dy = moves[orient]
    return origin_x + dx, origin_y + dy


def slice_pin_drops(top_rows, instance, placement, slice_def, net):
    """The top's drop at one slice's power pins: its own rows, or the top nodes on its pin shapes."""
    own = [row["pct"] for row in top_rows if row["instance"] == instance]
    if own:
        return own, "rows of the slice instance"
    size = (slice_def.microns(slice_def.die[2] - slice_def.die[0]), slice_def.microns(slice_def.die[3] - slice_def.die[1]))
    drops = []
    for layer, x1, y1, x2, y2 in slice_def.pin_shapes.get(net, []):
        corners = [transform((slice_def.microns(x), slice_def.microns(y)), placement, size)
                   for x, y in ((x1, y1), (x2, y2))]
        low_x, high_x = sorted(point[0] for point in corners)
        low_y, high_y = sorted(point[1] for point in corners)
        inside = [row["pct"] for row in top_rows
                  if row["layer"] in ("M6", "M7") and low_x - 0.5 <= row["x"] <= high_x + 0.5
                  and low_y - 0.5 <= row["y"] <= high_y + 0.5]
        if inside:
            drops.append(max(inside))
    return drops, "top nodes on the slice's M6 pins"


def read_spread(folder, supply, instances, cells, top_cells):
    """The top's drop under each slice clock cell, and at its own clock cells, in the run with
    the slices' current spread."""
    sites = {}
    with open(need(folder / "sites.tsv", "site table of the spread run"), newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                sites[row["cell"]] = {net: [int(value) for value in row[f"{net}_sites"].split(",")]
                                      for net in NETS}
            except (AttributeError, KeyError, TypeError, ValueError):
                raise CheckError(f"{folder / 'sites.tsv'}:{number}: unreadable row {row}")
    expected = defaultdict(int)
    with open(need(folder / "taps.tsv", "tap table of the spread run"), newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            expected[row["net"]] += 1
    drops = {}
    own = {}
    for net in NETS:
        log = folder / f"{net}.log"
        if log.is_file() and "layers at a thousandth of their resistance" in log.read_text(errors="replace"):
            raise CheckError(f"{log}: a diagnosis run with some layers made ideal")
        worst = worst_by_instance(read_voltages(folder / f"{net}.voltage.csv", supply))
        taps = {name: pct for name, pct in worst.items() if name.startswith("ir_tap_")}
        missing = sorted(name for name in top_cells if name not in worst)
        if missing:
            raise CheckError(f"{folder / (net + '.voltage.csv')}: no row of {len(missing)} top clock cells, "
                             f"such as {', '.join(missing[:3])}")
        own[net] = {name: worst[name] for name in top_cells}
        if not expected[net] or len(taps) != expected[net]:
            raise CheckError(f"{folder / (net + '.voltage.csv')}: {len(taps)} taps of the {expected[net]} "
                             f"that taps.tsv lists")
        for instance in instances:
            for name in cells:
                if name not in sites:
                    raise CheckError(f"{folder / 'sites.tsv'}: no row of clock cell {name}")
                try:
                    drops[instance, name, net] = max(taps[f"ir_tap_{instance}_{net}_{site}"]
                                                     for site in sites[name][net])
                except KeyError as error:
                    raise CheckError(f"no voltage of tap {error} under {instance}/{name}")
    return drops, own


def run_summary(folder):
    """Power and date of a sign-off run, to name the run that the figures come from."""
    report = folder / "report.json"
    if not report.is_file():
        return f"{folder} (no report.json)"
    data = json.loads(report.read_text())
    power = data.get("figures", {}).get("power_mw")
    checks = data.get("checks", {})
    states = ", ".join(f"{name} {checks[name].get('status')}" for name in ("power", "ir") if name in checks)
    return f"{describe(report)}, power {power} mW, {states}"


def supply_of(liberty):
    opener = gzip.open if str(liberty).endswith(".gz") else open
    with opener(need(liberty, "Liberty file"), "rt") as stream:
        for line in stream:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line) or \
                re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{liberty}: no supply voltage")


def top_share(args):
    """The top's own clock cells and its drop at the slice pins, without the slice's own drop."""
    try:
        supply = supply_of(args.liberty)
        say(f"supply {supply} V from {args.liberty.name}; the top's share alone: clock cells against "
            f"{args.limit_pct}%, slice power pins against {args.pin_limit_pct}%")
        say(f"top run: {run_summary(args.top_run)}")
        top_rows = {net: read_voltages(args.top_run / "ir" / f"{net}.voltage.csv", supply) for net in NETS}
        say(f"reading {describe(args.slice_def)}")
        slice_def = Def(args.slice_def)
        say(f"reading {describe(args.top_def)}")
        top_def = Def(args.top_def)
        top_cells = top_def.clock_cells()
        say(f"clock cells at the top: {len(top_cells)} ({top_def.clock_nets} clock nets)")
        if not top_cells:
            raise CheckError("the top has no clock cells in its DEF")
        top_own = {net: worst_by_instance(top_rows[net]) for net in NETS}
        for net in NETS:
            missing = sorted(name for name in top_cells if name not in top_own[net])
            if missing:
                raise CheckError(f"{len(missing)} top clock cells have no {net} row, such as {', '.join(missing[:3])}")
        rows = sorted(((sum(top_own[net][name] for net in NETS), name, master)
                       for name, (master, _, _) in top_cells.items()), reverse=True)
        pins = []
        for instance in args.instances:
            if instance not in top_def.components:
                raise CheckError(f"{args.top_def}: no instance {instance}")
            master, x, y, orient = top_def.components[instance]
            placement = (top_def.microns(x), top_def.microns(y), orient)
            total = 0.0
            for net in NETS:
                drops, source = slice_pin_drops(top_rows[net], instance, placement, slice_def, net)
                if not drops:
                    raise CheckError(f"no top node of {net} at the power pins of {instance}")
                say(f"{instance} ({orient}) {net}: top drop {min(drops):.3f} to {max(drops):.3f}% over "
                    f"{len(drops)} points, from {source}")
                total += max(drops)
            pins.append((total, instance))
        args.report.parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("cell\tmaster\ttotal_pct\n")
            for total, name, master in rows:
                stream.write(f"{name}\t{master}\t{total:.4f}\n")
        say("worst top clock cells (VDD drop plus VSS rise):")
        for total, name, master in rows[:10]:
            say(f"  {total:6.3f}%  {name} ({master})")
        over = [row for row in rows if row[0] > args.limit_pct]
        pins_over = [pin for pin in pins if pin[0] > args.pin_limit_pct]
        say(f"{len(rows)} top clock cells, worst {rows[0][0]:.3f}% against {args.limit_pct}%, {len(over)} over")
        say("slice power pins, worst VDD plus worst VSS: "
            + ", ".join(f"{instance} {total:.3f}%" for total, instance in pins)
            + f" against {args.pin_limit_pct}%")
        if over or pins_over:
            say(f"CLOCK IR FAIL: {len(over)} top clock cells and {len(pins_over)} slices over the top's share")
            return 1
        say("CLOCK IR PASS (the top's share; the slice's own drop is not included)")
        return 0
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"CLOCK IR FAIL: {error}")
        return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--slice-run", type=Path, help="sign-off folder of the slice")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", required=True, help="slice instances of the top")
    parser.add_argument("--liberty", type=Path, required=True, help="Liberty of the IR run's corner, for the supply")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True, help="table of every clock cell's drop")
    parser.add_argument("--top-only", action="store_true",
                        help="judge the top's share alone, before the slice has a run: its own clock cells "
                             "against --limit-pct and its drop at every slice power pin against --pin-limit-pct")
    parser.add_argument("--pin-limit-pct", type=float, help="the top's share at the slice power pins")
    parser.add_argument("--spread-run", type=Path,
                        help="folder of the top's IR with each slice cell's current at its place (make ir-spread); "
                             "at every slice clock cell the higher of its drop and the single node's is taken")
    args = parser.parse_args()
    if args.top_only:
        if args.pin_limit_pct is None:
            parser.error("--top-only needs --pin-limit-pct")
        return top_share(args)
    if args.slice_run is None:
        parser.error("--slice-run is needed unless --top-only is given")

    try:
        supply = supply_of(args.liberty)
        say(f"supply {supply} V from {args.liberty.name}, limit {args.limit_pct}% "
            f"({1e3 * supply * args.limit_pct / 100:.2f} mV)")
        say(f"slice run: {run_summary(args.slice_run)}")
        say(f"top run: {run_summary(args.top_run)}")

        slice_rows = {net: read_voltages(args.slice_run / "ir" / f"{net}.voltage.csv", supply) for net in NETS}
        top_rows = {net: read_voltages(args.top_run / "ir" / f"{net}.voltage.csv", supply) for net in NETS}
        for net in NETS:
            say(f"read {len(slice_rows[net])} slice rows and {len(top_rows[net])} top rows of {net}")

        say(f"reading {describe(args.slice_def)}")
        slice_def = Def(args.slice_def)
        say(f"reading {describe(args.top_def)}")
        top_def = Def(args.top_def)
        slice_cells = slice_def.clock_cells()
        top_cells = top_def.clock_cells()
        say(f"clock cells: {len(slice_cells)} in the slice ({slice_def.clock_nets} clock nets), "
            f"{len(top_cells)} at the top ({top_def.clock_nets} clock nets)")
        if not slice_cells or not top_cells:
            raise CheckError("a level has no clock cells in its DEF")

        # Take each level's own drop at its clock cells
        slice_own = {net: worst_by_instance(slice_rows[net]) for net in NETS}
        top_own = {net: worst_by_instance(top_rows[net]) for net in NETS}
        for level, cells, own in (("slice", slice_cells, slice_own), ("top", top_cells, top_own)):
            for net in NETS:
                missing = sorted(name for name in cells if name not in own[net])
                if missing:
                    raise CheckError(f"{len(missing)} {level} clock cells have no {net} row, "
                                     f"such as {', '.join(missing[:3])}")

        for level, cells, own in (("slice", slice_cells, slice_own), ("top", top_cells, top_own)):
            worst = max(cells, key=lambda name: sum(own[net][name] for net in NETS))
            say(f"worst {level} clock cell on its own level: {worst}, " +
                ", ".join(f"{net} {own[net][worst]:.3f}%" for net in NETS))

        # Take the top's worst drop over each slice's power pins
        at_pins = {}
        for instance in args.instances:
            if instance not in top_def.components:
                raise CheckError(f"{args.top_def}: no instance {instance}")
            master, x, y, orient = top_def.components[instance]
            placement = (top_def.microns(x), top_def.microns(y), orient)
            for net in NETS:
                drops, source = slice_pin_drops(top_rows[net], instance, placement, slice_def, net)
                if not drops:
                    raise CheckError(f"no top node of {net} at the power pins of {instance}")
                at_pins[instance, net] = max(drops)
                say(f"{instance} ({master}, {orient}) {net}: top drop {min(drops):.3f} to {max(drops):.3f}% "
                    f"over {len(drops)} points, from {source}")

        # Take the top's drop under each slice clock cell from the spread run
        spread = {}
        if args.spread_run:
            say(f"spread run: {args.spread_run}")
            spread, spread_own = read_spread(args.spread_run, supply, args.instances, slice_cells, top_cells)
            for net in NETS:
                top_own[net] = {name: max(top_own[net][name], spread_own[net][name]) for name in top_cells}
            say("top's own clock cells: the higher of the two runs' drops, worst " +
                ", ".join(f"{net} {max(top_own[net].values()):.3f}%" for net in NETS))

        def top_term(instance, name, net):
            single = at_pins[instance, net]
            return max(single, spread[instance, name, net]) if spread else single

        # Sum both levels at every clock cell
        rows = []
        higher = 0
        for instance in args.instances:
            single = sum(at_pins[instance, net] for net in NETS)
            for name, (master, _, _) in slice_cells.items():
                own = sum(slice_own[net][name] for net in NETS)
                spread_sum = sum(spread[instance, name, net] for net in NETS) if spread else float("nan")
                pins = max(single, spread_sum) if spread else single
                higher += spread_sum > single
                rows.append((own + pins, f"{instance}/{name}", master, own, pins, single, spread_sum))
        for name, (master, _, _) in top_cells.items():
            own = sum(top_own[net][name] for net in NETS)
            rows.append((own, name, master, own, 0.0, 0.0, 0.0))
        rows.sort(reverse=True)

        args.report.parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("cell\tmaster\ttotal_pct\tlevel_pct\ttop_pct\tsingle_node_pct\tspread_pct\n")
            for total, name, master, own, pins, single, spread_sum in rows:
                stream.write(f"{name}\t{master}\t{total:.4f}\t{own:.4f}\t{pins:.4f}\t{single:.4f}\t{spread_sum:.4f}\n")
        if spread:
            say(f"top's drop under a slice clock cell: the spread run's is higher at {higher} of "
                f"{len(args.instances) * len(slice_cells)}, the single node's at the rest")
        say(f"worst clock cells (VDD drop plus VSS rise, % of {supply} V):")
        for total, name, master, own, pins, single, spread_sum in rows[:10]:
            say(f"  {total:6.3f}%  {name} ({master}): own level {own:.3f}%, top {pins:.3f}% "
                f"(single node {single:.3f}%, spread {spread_sum:.3f}%)")
        # For information only: each rail alone, summed over both levels. The
        # check holds the sum of both rails, the drop of the cell's supply.
        for net in NETS:
            alone = [(slice_own[net][name] + top_term(instance, name, net), f"{instance}/{name}")
                     for instance in args.instances for name in slice_cells]
            alone += [(top_own[net][name], name) for name in top_cells]
            worst, where = max(alone)
            say(f"for information, {net} alone summed over both levels: worst {worst:.3f}% at {where}")
        over = [row for row in rows if row[0] > args.limit_pct]
        say(f"{len(rows)} clock cells, worst {rows[0][0]:.3f}% against {args.limit_pct}%, "
            f"{len(over)} over; table in {args.report}")
        if over:
            say(f"CLOCK IR FAIL: {len(over)} clock cells over {args.limit_pct}%")
            return 1
        say("CLOCK IR PASS")
        return 0
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"CLOCK IR FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
