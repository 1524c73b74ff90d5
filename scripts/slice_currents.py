#!/usr/bin/env python3
"""Slice cell currents at the vias of the slices' grid, and that grid, in the top."""

import argparse
import bisect
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
TAP_WIDTH_UM = 0.1
MACRO_STEP_UM = 0.27


class InputError(Exception):
    pass


def say(text):
    print(text, flush=True)


def plain(name):
    return name.replace("\\", "")


def need(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"no {what} at {path}")
    return path


def read_sizes(paths):
    """Width and height of every macro of some LEF files, in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(need(path, "LEF"), errors="replace") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_pin_rows(path, macro):
    """The M6 rows of each supply pin of the slice's LEF that span its whole width."""
    size = read_sizes([path]).get(macro)
    if size is None:
        raise InputError(f"{path}: no SIZE of {macro}")
    rows = {net: [] for net in NETS}
    pin = None
    layer = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1] if words[1] in NETS else None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and layer == "M6" and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                if x2 - x1 > 0.5 * size[0]:
                    rows[pin].append((y1, y2))
    for net in NETS:
        rows[net] = sorted(set(rows[net]))
        if len(rows[net]) < 2:
            raise InputError(f"{path}: {len(rows[net])} M6 rows of {net} across {macro}")
    return size, rows


def read_placements(path, instances):
    """DEF units of the top, and the origin (in DBU) and orientation of each slice instance."""
    units = None
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(need(path, "top DEF"), errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and plain(match.group(1)) in instances:
                name, master, _, x, y, orient = match.groups()
                found[plain(name)] = (master, int(x), int(y), orient)
            if line.startswith("END COMPONENTS"):
                break
    if units is None:
        raise InputError(f"{path}: no UNITS")
    missing = [name for name in instances if name not in found]
    if missing:
        raise InputError(f"{path}: no placed instance {', '.join(missing)}")
    return units, found


def read_components(path):
    """Master, origin and orientation of every placed component of the slice's DEF, in um."""
    units = None
    components = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(need(path, "slice DEF"), errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = pattern.match(line)
                if not match:
                    raise InputError(f"{path}: unplaced or unreadable component: {line.strip()[:120]}")
                name, master, _, x, y, orient = match.groups()
                components[plain(name)] = (master, int(x), int(y), orient)
    if units is None or not components:
        raise InputError(f"{path}: no UNITS or no components")
    return {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in components.items()}


def read_powers(path):
    """Total power of each instance of a sign-off power report, in W."""
    powers = {}
    with open(need(path, "power report"), newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            raise InputError(f"{path}: no instance and total_w columns in {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                powers[row["instance"]] = float(row["total_w"])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: unreadable row {row}")
    if not powers:
        raise InputError(f"{path}: no rows")
    return powers


GRID_LAYERS = ("M5", "M6")
VIA_LAYERS = ("M5", "V5", "M6")
VIA_RULE_KEYS = {"CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}


def read_via_rules(text, path):
    """Via definitions of a DEF that join M5 and M6, by their rule's parameters."""
    rules = {}
    for match in re.finditer(r"^\s*-\s+(\S+)((?:(?!;).)*);", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        words = body.split()
        if "LAYERS" not in words:
            continue
        layers = tuple(words[words.index("LAYERS") + 1:words.index("LAYERS") + 4])
        if layers != VIA_LAYERS:
            continue
        params = {}
        for key, count in VIA_RULE_KEYS.items():
            if key not in words:
                raise InputError(f"{path}: via {name} has no {key}, so its cuts are not read")
            start = words.index(key) + 1
            params[key] = words[start:start + count]
        # An offset or origin would move the cuts off the via's centre, which
        # the mirrored slices would then not keep
        for key in ("ORIGIN", "OFFSET", "PATTERN"):
            if key in words:
                raise InputError(f"{path}: via {name} has {key}, which is not read")
        rules[name] = params
    return rules


def read_slice_grid(path, units):
    """The M5 and M6 wires and the M5 to M6 vias of the slice's supply nets, in the slice's DBU."""
    text = need(path, "slice DEF").read_text(errors="replace")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match or int(match.group(1)) != units:
        raise InputError(f"{path}: DEF units {match and match.group(1)} differ from the top's {units}")
    vias_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    rules = read_via_rules(vias_section.group(1), path) if vias_section else {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise InputError(f"{path}: no SPECIALNETS")
    wires = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    for statement in special.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in NETS:
            continue
        net = head.group(1)
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) < 2:
                continue
            layer = words[0]
            if not re.fullmatch(r"\d+", words[1]):
                if layer in GRID_LAYERS:
                    raise InputError(f"{path}: {net} {layer} shape is not read: {segment.strip()[:80]}")
                continue
            width = int(words[1])
            points = []
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = points[-1][0] if point[0] == "*" and points else int(point[0])
                y = points[-1][1] if point[1] == "*" and points else int(point[1])
                points.append((x, y))
            via = words[-1] if not words[-1].startswith(")") and words[-1] != ")" else None
            if via in rules:
                if len(points) != 1:
                    raise InputError(f"{path}: {net} via {via} with {len(points)} points")
                vias[net].append((via, *points[0]))
            elif layer in GRID_LAYERS and via is None:
                if len(points) != 2 or (points[0][0] != points[1][0] and points[0][1] != points[1][1]):
                    raise InputError(f"{path}: {net} {layer} wire is not one straight segment: {segment.strip()[:80]}")
                (x1, y1), (x2, y2) = sorted(points)
                half = width // 2
                if x1 == x2:
                    wires[net].append((layer, x1 - half, y1, x2 + half, y2))
                else:
                    wires[net].append((layer, x1, y1 - half, x2, y2 + half))
    for net in NETS:
        layers = {wire[0] for wire in wires[net]}
        if set(GRID_LAYERS) - layers or not vias[net]:
            raise InputError(f"{path}: {net} has wires on {sorted(layers)} and {len(vias[net])} M5 to M6 vias")
    return rules, wires, vias


def to_top(x, y, placement, size):
    """A point of the slice in the top's coordinates."""
    _, origin_x, origin_y, orient = placement
    width, height = size
    moves = {"N": (x, y), "FN": (width - x, y), "MY": (width - x, y), "FS": (x, height - y),
             "MX": (x, height - y), "S": (width - x, height - y)}
    if orient not in moves:
        raise InputError(f"slice orientation {orient} is not read")
    dx, dy = moves[orient]
    return origin_x + dx, origin_y + dy


def share(value, points):
    """The one or two points around value, each with its share by distance."""
    if value <= points[0]:
        return [(points[0], 1.0)]
    if value >= points[-1]:
        return [(points[-1], 1.0)]
    upper = bisect.bisect_right(points, value)
    low, high = points[upper - 1], points[upper]
    weight = (value - low) / (high - low)
    return [(low, 1.0 - weight), (high, weight)]


class Sites:
    """The M5 to M6 vias of one supply net of the slice, where its grid hands
    a cell's current from the M5 columns to the M6 rows."""

    def __init__(self, vias):
        self.points = sorted({(x, y) for _, x, y in vias})
        self.index = {point: number for number, point in enumerate(self.points)}
        self.columns = defaultdict(list)
        for x, y in self.points:
            self.columns[x].append(y)
        self.xs = sorted(self.columns)

    def feed(self, x, y):
        """The vias that feed a point of the slice and the share of each:
        the nearest column on each side, and on each the nearest via above
        and below, by distance."""
        feeds = []
        for column, column_weight in share(x, self.xs):
            for row, row_weight in share(y, self.columns[column]):
                feeds.append((self.index[column, row], column_weight * row_weight))
        return feeds


def footprint(master, x, y, orient, sizes):
    if master not in sizes:
        raise InputError(f"no LEF size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def tap_name(instance, net, site):
    return f"ir_tap_{instance}_{net}_{site}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", type=Path, required=True, help="the slice's final DEF, for its cells and grid")
    parser.add_argument("--slice-lef", type=Path, required=True, help="the slice's LEF, for its M6 pin rows")
    parser.add_argument("--cell-lefs", type=Path, nargs="+", required=True, help="LEFs of the slice's cells")
    parser.add_argument("--slice-power", type=Path, required=True, help="power/instances.tsv of the slice's run")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        size, rows = read_pin_rows(need(args.slice_lef, "slice LEF"), "alb_slice")
        say(f"slice {size[0]} x {size[1]} um, M6 pin rows: " +
            ", ".join(f"{len(rows[net])} of {net}" for net in NETS))
        units, placements = read_placements(args.top_def, args.instances)
        for name in args.instances:
            master, x, y, orient = placements[name]
            say(f"{name}: {master} at ({x / units:.3f}, {y / units:.3f}) {orient}")

        # Read the slice's grid above M4 and check its rows against the pins
        rules, wires, vias = read_slice_grid(args.slice_def, units)
        size_dbu = (round(size[0] * units), round(size[1] * units))
        for net in NETS:
            grid_rows = sorted((y1 / units, y2 / units) for layer, x1, y1, x2, y2 in wires[net]
                               if layer == "M6" and x2 - x1 > size_dbu[0] / 2)
            pin_rows = [(round(low, 3), round(high, 3)) for low, high in rows[net]]
            if [(round(low, 3), round(high, 3)) for low, high in grid_rows] != pin_rows:
                raise InputError(f"{net}: the DEF's {len(grid_rows)} M6 rows differ from the LEF's "
                                 f"{len(pin_rows)} pin rows")
            say(f"slice grid {net}: " + ", ".join(
                f"{sum(wire[0] == layer for wire in wires[net])} {layer} wires" for layer in GRID_LAYERS) +
                f", {len(vias[net])} M5 to M6 vias of {', '.join(sorted({via[0] for via in vias[net]}))}")
        sites = {net: Sites(vias[net]) for net in NETS}

        sizes = read_sizes(args.cell_lefs)
        components = read_components(args.slice_def)
        powers = read_powers(args.slice_power)
        say(f"{len(components)} slice components, {len(powers)} rows of power, "
            f"{1e3 * sum(powers.values()):.3f} mW")
        missing = [name for name in powers if powers[name] > 0 and name not in components]
        if missing:
            raise InputError(f"{len(missing)} powered instances are not in the slice's DEF, such as {missing[:3]}")

        # Hand each cell's power to the vias that feed it. The slice's own run
        # holds its M6 rows at the supply, so its drop covers the path from
        # the rows down to the cell, and what it draws from the rows enters at
        # the vias around the cell. The top draws the same currents there, and
        # the copied M5 columns tie the rows, so no part is counted twice. An
        # SRAM draws over its whole area, so it is cut into points.
        site_power = {net: defaultdict(float) for net in NETS}
        cell_sites = []
        macros = 0
        for name, (master, x, y, orient) in components.items():
            power = powers.get(name, 0.0)
            left, bottom, width, height = footprint(master, x, y, orient, sizes)
            centre = ((left + width / 2) * units, (bottom + height / 2) * units)
            cell_sites.append((name, master, {net: sorted({site for site, weight in sites[net].feed(*centre)
                                                           if weight > 0}) for net in NETS}))
            if power <= 0:
                continue
            if width > 4 and height > 4:
                macros += 1
                columns = max(1, round(width / MACRO_STEP_UM))
                levels = max(1, round(height / MACRO_STEP_UM))
                points = [((left + (i + 0.5) * width / columns) * units, (bottom + (j + 0.5) * height / levels) * units)
                          for i in range(columns) for j in range(levels)]
            else:
                points = [centre]
            part = power / len(points)
            for point in points:
                for net in NETS:
                    for site, weight in sites[net].feed(*point):
                        site_power[net][site] += part * weight
        total = sum(powers.values())
        for net in NETS:
            spread = sum(site_power[net].values())
            if abs(spread - total) > 1e-9 * max(total, 1e-12) + 1e-15:
                raise InputError(f"{net}: {spread} W spread against {total} W in the report")
        say(f"{macros} SRAMs spread over their area")

        # Write the grid in the top's coordinates, with the rules of its vias
        args.out.mkdir(parents=True, exist_ok=True)
        with open(args.out / "grid_vias.tsv", "w") as stream:
            stream.write("via\tbottom\tcut\ttop\tcut_x\tcut_y\tspacing_x\tspacing_y\t"
                         "bottom_x\tbottom_y\ttop_x\ttop_y\trows\tcolumns\n")
            for name, params in sorted(rules.items()):
                stream.write("\t".join([name, *params["LAYERS"], *params["CUTSIZE"], *params["CUTSPACING"],
                                        *params["ENCLOSURE"], *params["ROWCOL"]]) + "\n")
        shapes = 0
        with open(args.out / "grid.tsv", "w") as stream:
            stream.write("instance\tnet\tkind\tname\tx1\ty1\tx2\ty2\n")
            for instance in args.instances:
                placement = placements[instance]
                for net in NETS:
                    for layer, x1, y1, x2, y2 in wires[net]:
                        corners = [to_top(x, y, placement, size_dbu) for x, y in ((x1, y1), (x2, y2))]
                        low_x, high_x = sorted(point[0] for point in corners)
                        low_y, high_y = sorted(point[1] for point in corners)
                        stream.write(f"{instance}\t{net}\twire\t{layer}\t{low_x}\t{low_y}\t{high_x}\t{high_y}\n")
                        shapes += 1
                    for via, x, y in vias[net]:
                        top_x, top_y = to_top(x, y, placement, size_dbu)
                        stream.write(f"{instance}\t{net}\tvia\t{via}\t{top_x}\t{top_y}\t-\t-\n")
                        shapes += 1
        say(f"{shapes} grid shapes of {len(args.instances)} slices in {args.out / 'grid.tsv'}")

        # Write a tap on the M6 row at every via, carrying the via's share
        taps = 0
        with open(args.out / "taps.tsv", "w") as stream:
            stream.write("tap\tnet\tinstance\tsite\tx_um\ty_low_um\ty_high_um\tpower_w\n")
            for instance in args.instances:
                for net in NETS:
                    row_spans = [(y1, y2) for layer, x1, y1, x2, y2 in wires[net] if layer == "M6"]
                    for site, (x, y) in enumerate(sites[net].points):
                        span = next(((low, high) for low, high in row_spans if low <= y <= high), None)
                        if span is None:
                            raise InputError(f"{net} via at ({x}, {y}) of the slice lies on no M6 row")
                        top_x, low_y = to_top(x, span[0], placements[instance], size_dbu)
                        _, high_y = to_top(x, span[1], placements[instance], size_dbu)
                        low_y, high_y = sorted((low_y, high_y))
                        stream.write(f"{tap_name(instance, net, site)}\t{net}\t{instance}\t{site}\t"
                                     f"{top_x / units:.4f}\t{low_y / units:.4f}\t{high_y / units:.4f}\t"
                                     f"{site_power[net].get(site, 0.0):.6e}\n")
                        taps += 1
        with open(args.out / "sites.tsv", "w") as stream:
            stream.write("cell\tmaster\tVDD_sites\tVSS_sites\n")
            for name, master, feeds in cell_sites:
                stream.write(f"{name}\t{master}\t" +
                             "\t".join(",".join(str(site) for site in feeds[net]) for net in NETS) + "\n")
        say(f"{taps} taps for {len(args.instances)} slices, {1e3 * total:.3f} mW each, in {args.out / 'taps.tsv'}")
        say(f"feeding vias of {len(cell_sites)} slice cells in {args.out / 'sites.tsv'}")
        return 0
    except (InputError, OSError) as error:
        say(f"SLICE CURRENTS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
