#!/usr/bin/env python3
"""Slice cell currents spread over the slices' M6 pin rows in the top."""

import argparse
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
    """Origin and orientation of each slice instance in the top's DEF, in um."""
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
    return {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in found.items()}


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


def row_share(y, centres):
    """The two rows around height y and the share of each, by distance."""
    if y <= centres[0]:
        return [(0, 1.0)]
    if y >= centres[-1]:
        return [(len(centres) - 1, 1.0)]
    upper = next(index for index, centre in enumerate(centres) if centre > y)
    lower = upper - 1
    high = (y - centres[lower]) / (centres[upper] - centres[lower])
    return [(lower, 1.0 - high), (upper, high)]


def neighbours(y, centres):
    """Indices of the rows that feed a cell at height y."""
    return sorted({index for index, _ in row_share(y, centres)})


def footprint(master, x, y, orient, sizes):
    if master not in sizes:
        raise InputError(f"no LEF size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def tap_name(instance, net, row, column):
    return f"ir_tap_{instance}_{net}_{row}_{column}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--slice-lef", type=Path, required=True, help="the slice's LEF, for its M6 pin rows")
    parser.add_argument("--cell-lefs", type=Path, nargs="+", required=True, help="LEFs of the slice's cells")
    parser.add_argument("--slice-power", type=Path, required=True, help="power/instances.tsv of the slice's run")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--bin-um", type=float, default=1.08)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        size, rows = read_pin_rows(need(args.slice_lef, "slice LEF"), "alb_slice")
        centres = {net: [(low + high) / 2 for low, high in rows[net]] for net in NETS}
        say(f"slice {size[0]} x {size[1]} um, M6 pin rows: " +
            ", ".join(f"{len(rows[net])} of {net}" for net in NETS))
        placements = read_placements(args.top_def, args.instances)
        for name in args.instances:
            master, x, y, orient = placements[name]
            say(f"{name}: {master} at ({x:.3f}, {y:.3f}) {orient}")
        sizes = read_sizes(args.cell_lefs)
        components = read_components(args.slice_def)
        powers = read_powers(args.slice_power)
        say(f"{len(components)} slice components, {len(powers)} rows of power, "
            f"{1e3 * sum(powers.values()):.3f} mW")

        missing = [name for name in powers if powers[name] > 0 and name not in components]
        if missing:
            raise InputError(f"{len(missing)} powered instances are not in the slice's DEF, such as {missing[:3]}")

        # Spread each cell's power over the rows above and below it, at its
        # x. An SRAM draws over its whole area, so it is cut into points.
        bins = math.ceil(size[0] / args.bin_um - 1e-9)
        site_power = {net: defaultdict(float) for net in NETS}
        sites = []
        macros = 0
        for name, (master, x, y, orient) in components.items():
            power = powers.get(name, 0.0)
            left, bottom, width, height = footprint(master, x, y, orient, sizes)
            centre_x, centre_y = left + width / 2, bottom + height / 2
            column = min(int(centre_x / args.bin_um), bins - 1)
            sites.append((name, master, column, centre_x, centre_y))
            if power <= 0:
                continue
            if width > 4 and height > 4:
                macros += 1
                columns = max(1, round(width / MACRO_STEP_UM))
                levels = max(1, round(height / MACRO_STEP_UM))
                points = [(left + (i + 0.5) * width / columns, bottom + (j + 0.5) * height / levels)
                          for i in range(columns) for j in range(levels)]
            else:
                points = [(centre_x, centre_y)]
            share = power / len(points)
            for point_x, point_y in points:
                point_column = min(int(point_x / args.bin_um), bins - 1)
                for net in NETS:
                    for row, weight in row_share(point_y, centres[net]):
                        site_power[net][row, point_column] += share * weight
        total = sum(powers.values())
        for net in NETS:
            spread = sum(site_power[net].values())
            if abs(spread - total) > 1e-9 * max(total, 1e-12) + 1e-15:
                raise InputError(f"{net}: {spread} W spread against {total} W in the report")
        say(f"{macros} SRAMs spread over their area; {bins} columns of {args.bin_um} um")

        # Write a tap at every row and column of every slice instance
        args.out.mkdir(parents=True, exist_ok=True)
        taps = 0
        with open(args.out / "taps.tsv", "w") as stream:
            stream.write("tap\tnet\tinstance\trow\tcolumn\tx_um\ty_low_um\ty_high_um\tpower_w\n")
            for name in args.instances:
                for net in NETS:
                    for row, (low, high) in enumerate(rows[net]):
                        for column in range(bins):
                            local_x = min((column + 0.5) * args.bin_um, size[0] - TAP_WIDTH_UM)
                            x, low_y = to_top(local_x, low, placements[name], size)
                            _, high_y = to_top(local_x, high, placements[name], size)
                            low_y, high_y = sorted((low_y, high_y))
                            stream.write(f"{tap_name(name, net, row, column)}\t{net}\t{name}\t{row}\t{column}\t"
                                         f"{x:.4f}\t{low_y:.4f}\t{high_y:.4f}\t"
                                         f"{site_power[net].get((row, column), 0.0):.6e}\n")
                            taps += 1
        with open(args.out / "sites.tsv", "w") as stream:
            stream.write("cell\tmaster\tcolumn\tVDD_rows\tVSS_rows\n")
            for name, master, column, centre_x, centre_y in sites:
                stream.write(f"{name}\t{master}\t{column}\t" +
                             "\t".join(",".join(str(row) for row in neighbours(centre_y, centres[net]))
                                       for net in NETS) + "\n")
        say(f"{taps} taps for {len(args.instances)} slices, {1e3 * total:.3f} mW each, in {args.out / 'taps.tsv'}")
        say(f"rows and column of {len(sites)} slice cells in {args.out / 'sites.tsv'}")
        return 0
    except (InputError, OSError) as error:
        say(f"SLICE CURRENTS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
