#!/usr/bin/env python3
"""Hand-off views of one level read back against its database and netlist"""

import argparse
import gzip
import re
import statistics
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import klayout.db as db

NET_BIT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
SUPPLY_NAMES = {"VDD", "VSS"}

# Dump every pin and arc of the libraries named on the command line
LIBERTY_DUMP = r"""
foreach {path library_name} $argv_libs {
  read_liberty $path
  set cells [get_lib_cells $library_name/*]
  puts "LIBRARY $path $library_name [llength $cells]"
  foreach cell $cells {
    set cell_name [get_name $cell]
    puts "CELL $path $cell_name"
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus] || [$pin is_pwr_gnd]} {
        continue
      }
      puts "PIN $path $cell_name [get_name $pin] [get_property $pin direction] [get_property $pin is_register_clock]"
    }
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set to [$arc_set to]
      set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
      set to_name [expr {$to eq "NULL" ? "-" : [$to name]}]
      puts "ARC $path $cell_name $from_name $to_name [string map {{ } _} [$arc_set role]]"
    }
  }
}
"""


# Read one hand-off SDC in a session that holds only the hand-off views. The
# session refuses source, and lists every command that the file defines, since
# a stand-alone file may call only the timer's own commands.
SDC_READ_BACK = r"""
foreach path $argv_libs {
  read_liberty $path
}
read_verilog $argv_netlist
link_design $argv_top

rename source ::read_back_source
proc source {args} {
  error "the constraints source [join $args]"
}
set known [info commands]
puts "SDC BEGIN $argv_sdc"
set code [catch {read_sdc $argv_sdc} message]
puts "SDC END $code"
if {$code} {
  puts "SDC ERROR [string map {"\n" " "} $message]"
}
# Object handles that the timer hands out while reading are commands too
foreach command [info commands] {
  if {$command ni $known && ![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $command]} {
    puts "SDC NEW COMMAND $command"
  }
}
rename source {}
rename ::read_back_source source
puts "SDC CLOCKS [llength [all_clocks]]"

# Read the parasitics after the constraints, so that the port loads count
read_spef $argv_spef
puts "SETUP BEGIN"
check_setup -verbose
puts "SETUP END"
"""
SOURCE_OR_PROC = re.compile(r"(^|[\[;{])\s*(source|proc)\s", re.M)
SLACK_TOLERANCE = 0.01
# A moved reference pin's delays carry its arrival difference and, on outputs,
# the difference in the clock path shared with the launching registers, each to
# 0.001 ps. Its slacks may then differ by a last digit, and by what the writer
# records that one delay could not carry, but never by more than 10 ps.
MOVED_ROUNDING = 0.02
MOVED_TOLERANCE = 10.0


class Mismatch(Exception):
    pass


def say(text):
    print(text, flush=True)


def read_def(path):
    """Units, die box and pins of a DEF, up to the end of its PINS section."""
    units = die = None
    pins = {}
    components = defaultdict(list)
    section = None
    statement = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match:
                    components[match.group(2)].append((match.group(1), int(match.group(3)),
                                                       int(match.group(4)), match.group(5)))
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            if not match:
                raise Mismatch(f"{path}: unreadable pin: {text.strip()[:100]}")
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
            use = re.search(r"\+\s+USE\s+(\w+)", text)
            shapes = []
            for port in re.split(r"\+\s+PORT", text):
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        port):
                    if not place:
                        raise Mismatch(f"{path}: pin {match.group(1)} has a shape without a place")
                    if place.group(3) not in ("N", "FN", "S", "FS"):
                        raise Mismatch(f"{path}: pin {match.group(1)} is placed {place.group(3)}, not read here")
                    x0, y0 = int(place.group(1)), int(place.group(2))
                    sign_x = -1 if place.group(3) in ("S", "FN") else 1
                    sign_y = -1 if place.group(3) in ("S", "FS") else 1
                    xs = sorted((x0 + sign_x * int(x1), x0 + sign_x * int(x2)))
                    ys = sorted((y0 + sign_y * int(y1), y0 + sign_y * int(y2)))
                    shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
            pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                    "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if units is None or die is None or not pins:
        raise Mismatch(f"{path}: no units, die area or pins")
    return units, die, pins, components


INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN_CONNECTION = re.compile(r"\.\s*([\w$]+)\s*\(([^()]*)\)", re.S)


def net_bits(expression, widths):
    """The bits of a connection, most significant first."""
    bits = []
    for part in expression.strip().strip("{}").split(","):
        part = part.strip()
        if not part:
            continue
        match = NET_BIT.fullmatch(part)
        if not match:
            raise Mismatch(f"unread connection {part!r}")
        net, index = match.groups()
        if index:
            bits.append(net + re.sub(r"\s", "", index))
        elif net in widths:
            bits.extend(f"{net}[{bit}]" for bit in reversed(range(widths[net])))
        else:
            bits.append(net)
    return bits


def read_netlist(path, module, blocks=None):
    """Port bits of a module with their directions, and the inputs that no cell reads.
    An input counts as unread too where it reaches, through buffers only, block pins
    that the block itself leaves unread; blocks maps a block's name to its own
    (ports, unread) pair."""
    blocks = blocks or {}
    text = Path(path).read_text(errors="replace")
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise Mismatch(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    widths = {}
    for match in DECLARATION.finditer(body):
        direction = match.group(1)
        for name in (name.strip() for name in match.group(5).split(",")):
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                widths[name] = max(high, low) + 1
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Mismatch(f"{path}: module {module} declares no ports")
    if re.search(r"^\s*assign\b", body, re.M):
        raise Mismatch(f"{path}: assign statements are not read here")

    # Every load of each net: (cell, instance, pin bit)
    loads = defaultdict(list)
    buffer_outputs = {}
    declarations_end = max((match.end() for match in re.finditer(r"^\s*(?:input|output|inout|wire)\b[^;]*;", body, re.M)),
                           default=0)
    for instance in INSTANCE.finditer(body, declarations_end):
        cell, name, connections = instance.groups()
        block_widths = {}
        if cell in blocks:
            for bit in blocks[cell][0]:
                bus = re.match(r"(.+)\[(\d+)\]$", bit)
                if bus:
                    block_widths[bus.group(1)] = max(block_widths.get(bus.group(1), 0), int(bus.group(2)) + 1)
        pins = {}
        for pin, expression in PIN_CONNECTION.findall(connections):
            bits = net_bits(expression, widths)
            if pin in block_widths:
                if len(bits) != block_widths[pin]:
                    raise Mismatch(f"{path}: {name}.{pin} joins {len(bits)} bits to a {block_widths[pin]}-bit pin")
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{block_widths[pin] - 1 - position}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        for pin, net in pins.items():
            loads[net].append((cell, name, pin))
        if re.match(r"BUFx\d+", cell) and "A" in pins and "Y" in pins:
            buffer_outputs[name] = pins["Y"]

    # Follow each input through buffers to its loads
    unread = set()
    for port, direction in ports.items():
        if direction != "input":
            continue
        nets = [port]
        read = False
        while nets and not read:
            net = nets.pop()
            for cell, name, pin in loads.get(net, []):
                if name in buffer_outputs and pin == "Y":
                    continue
                if name in buffer_outputs and pin == "A":
                    nets.append(buffer_outputs[name])
                elif cell in blocks and pin in blocks[cell][1]:
                    continue
                else:
                    read = True
        if not read:
            unread.add(port)
    return ports, unread


def compact(names):
    """Bus bits as ranges, for messages."""
    groups = defaultdict(list)
    for name in names:
        match = re.match(r"(.+)\[(\d+)\]$", name)
        groups[match.group(1) if match else name].append(int(match.group(2)) if match else None)
    parts = []
    for bus, bits in sorted(groups.items()):
        if bits == [None]:
            parts.append(bus)
            continue
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.append(bus + "[" + ",".join(f"{high}:{low}" if high != low else str(low)
                                          for low, high in reversed(runs)) + "]")
    return " ".join(parts) or "none"


def reader_options(technology_file, tech_lef, lefs=()):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef, *lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options, config


def outline_and_labels(layout, cell, outline_layer):
    """Outline of a cell from its die-area layer, and its labels by name as (layer, x, y) in dbu."""
    boxes = [shape.bbox() for index in layout.layer_indexes()
             if (layout.get_info(index).layer, layout.get_info(index).datatype) == outline_layer
             for shape in cell.shapes(index).each()]
    if len(boxes) != 1:
        raise Mismatch(f"{cell.name} has {len(boxes)} outline shapes on {outline_layer}, not one")
    labels = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels[shape.text.string].append((info.layer, shape.text.x, shape.text.y))
    return boxes[0], labels


def compare_layout(kind, outline, labels, scale, die, pins, layer_numbers):
    """Outline, pin names and pin places of a view against the DEF."""
    found = tuple(round(value * scale) for value in (outline.left, outline.bottom, outline.right, outline.top))
    if found != die:
        raise Mismatch(f"{kind} outline {found} differs from the DEF's die {die} (DEF units)")
    names = set(labels)
    missing = sorted(set(pins) - names)
    extra = sorted(names - set(pins))
    if missing or extra:
        raise Mismatch(f"{kind} has {len(names)} pins, the DEF {len(pins)}: missing {missing[:8]}, "
                       f"not in the DEF {extra[:8]}")
    misplaced = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        inside = False
        for layer_number, x, y in labels[name]:
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                if layer_numbers.get(layer) == layer_number and \
                        x1 <= round(x * scale) <= x2 and y1 <= round(y * scale) <= y2:
                    inside = True
        if not inside:
            misplaced.append(name)
    if misplaced:
        raise Mismatch(f"{kind}: {len(misplaced)} signal pins lie on no DEF shape of their layer, "
                       f"such as {misplaced[:5]}")
    say(f"{kind}: outline as the DEF's die, {len(names)} pins as the DEF's, each signal pin on its DEF shape")


def lef_directions(path, macro):
    text = Path(path).read_text()
    body = text[text.index(f"MACRO {macro}"):text.index(f"END {macro}")]
    return dict(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)", body, re.M))


def library_name(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
            if match:
                return match.group(1)
    raise Mismatch(f"{path}: no library group")


def liberty_voltage(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise Mismatch(f"{path}: no nom_voltage")


def clock_to_output(path):
    """Median of the first cell_rise value of every clock-to-output arc, in the library's time unit."""
    values = []
    waiting = False
    with open(path) as stream:
        for line in stream:
            if "timing_type : rising_edge" in line:
                waiting = True
            elif waiting and "values(" in line:
                values.append(float(re.search(r'values\(\s*"([-\d.eE+]+)', line).group(1)))
                waiting = False
    if not values:
        raise Mismatch(f"{path}: no clock-to-output arc")
    return statistics.median(values)


def case_analysis(sdc_path, ports):
    """Ports that an SDC holds constant, and whether it sets a driving cell."""
    held = set()
    text = Path(sdc_path).read_text()
    for line in text.splitlines():
        if re.match(r"\s*set_driving_cell\b", line):
            raise Mismatch(f"{sdc_path}: the model's constraints set a driving cell: {line.strip()}")
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            for pattern in match.group(1).split():
                regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$")
                held.update(name for name in ports if regex.match(name))
        elif "set_case_analysis" in line:
            raise Mismatch(f"{sdc_path}: unread case analysis: {line.strip()}")
    return held


def read_slacks(path):
    """Worst endpoints that a layout session recorded: {(scope, side, endpoint): slack}."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise Mismatch(f"{path}: unread line {line!r}")
        found[tuple(words[:3])] = float(words[3])
    if not found:
        raise Mismatch(f"{path}: no worst endpoints")
    return found


def compare_slacks(project, read_back, tolerance):
    """Differences between the worst endpoints with the project's constraints and with the hand-off file."""
    problems = []
    for key in sorted(set(project) | set(read_back)):
        if key not in project or key not in read_back:
            problems.append(f"worst {key[1]} endpoint of {key[0]} paths {key[2]} only "
                            f"{'with the project constraints' if key in project else 'with the hand-off file'}")
        elif abs(project[key] - read_back[key]) > tolerance:
            problems.append(f"worst {key[1]} slack of {key[0]} paths at {key[2]}: {read_back[key]} ps with the "
                            f"hand-off file, {project[key]} ps with the project's constraints")
    return problems


def read_back_sdc(sta, level, sdc, libs, netlist, spef):
    """Problems of one hand-off SDC read alone, its number of clocks and its unconstrained endpoints."""
    problems = []
    text = Path(sdc).read_text()
    for match in SOURCE_OR_PROC.finditer(text):
        line = text.count("\n", 0, match.start(2)) + 1
        problems.append(f"line {line} calls {match.group(2)}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write("".join(f"set argv_{name} {{{value}}}\n" for name, value in (
            ("libs", " ".join(str(path) for path in libs)), ("netlist", netlist), ("top", level),
            ("spef", spef), ("sdc", sdc))) + SDC_READ_BACK)
        script.flush()
        result = subprocess.run([sta, "-no_splash", "-exit", script.name], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        problems.append(f"the timing session ended with {result.returncode}: {' | '.join(lines[-3:])}")
    marks = {}
    for index, line in enumerate(lines):
        if line.split()[:2] in (["SDC", "BEGIN"], ["SDC", "END"], ["SETUP", "BEGIN"], ["SETUP", "END"]):
            marks[" ".join(line.split()[:2])] = index
    if len(marks) != 4:
        problems.append("the timing session stopped before it had read the file and checked the setup")
        return problems, 0, 0
    for line in lines[marks["SDC BEGIN"] + 1:marks["SDC END"]]:
        if re.search(r"warning|error", line, re.I):
            problems.append(line.strip())
    clocks = 0
    for line in lines[marks["SDC END"]:marks["SETUP BEGIN"]]:
        words = line.split()
        if line.startswith(("SDC ERROR", "SDC NEW COMMAND")):
            problems.append(line[4:].strip())
        elif words[:2] == ["SDC", "CLOCKS"]:
            clocks = int(words[2])
    if not clocks:
        problems.append("no clock")
    # OpenSTA passes no clock through a clock gate whose test enable is held at 1,
    # so shift mode leaves the gated registers' endpoints unconstrained with the
    # project's constraints too. Those are counted here and judged by the caller;
    # any other finding fails.
    unconstrained = 0
    heading = ""
    for line in lines[marks["SETUP BEGIN"] + 1:marks["SETUP END"]]:
        if not line.strip():
            continue
        if not line.startswith(" "):
            heading = line.strip()
            if re.fullmatch(r"Warning: There are \d+ unconstrained endpoints\.", heading):
                continue
        elif "unconstrained endpoints" in heading:
            unconstrained += 1
            continue
        problems.append(f"check_setup: {line.strip()}")
    return problems, clocks, unconstrained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--klayout-tech", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True,
                        help="CORNER:MODE=Liberty of the level")
    parser.add_argument("--model-sdc", action="append", default=[], required=True,
                        help="MODE=constraints the models of that mode were written from")
    parser.add_argument("--corner-lib", action="append", default=[], required=True,
                        help="CORNER=a standard-cell Liberty of that corner, for its voltage")
    parser.add_argument("--block", action="append", default=[], help="NAME=LEF of a hardened block in the GDS")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="NAME=netlist of a hardened block, for the inputs that it leaves unread")
    parser.add_argument("--sdc", action="append", default=[], required=True,
                        help="MODE=hand-off constraints of that mode")
    parser.add_argument("--sdc-slack", action="append", default=[], required=True,
                        help="MODE=PROJECT,READ_BACK,REFERENCE: worst endpoints that the layout session found "
                             "with the project's constraints and with the hand-off file, and the reference pins "
                             "that the hand-off file moved, with the slack in ps that their delays could not carry")
    parser.add_argument("--sdc-lib", action="append", default=[], required=True,
                        help="a Liberty file of the slow corner that the read-back session loads in every mode")
    parser.add_argument("--sdc-block-lib", action="append", default=[],
                        help="MODE=a hardened block's hand-off Liberty of the slow corner for that mode")
    parser.add_argument("--untimed-gates", action="append", default=[],
                        help="a mode that holds the clock gates' test enable at 1, whose gated endpoints the "
                             "read-back session may leave unconstrained")
    parser.add_argument("--sdc-spef", required=True, help="the level's hand-off SPEF of the slow corner")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    try:
        say(f"check_views {args.level}: reading {args.def_file}")
        units, die, pins, components = read_def(args.def_file)
        signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        say(f"DEF: die {[value / units for value in die]} um, {len(pins)} pins ({len(signal_pins)} signal)")

        say(f"reading {args.netlist}")
        blocks = {}
        for entry in args.block_netlist:
            name, path = entry.split("=", 1)
            blocks[name] = read_netlist(path, name)
            say(f"block {name}: {len(blocks[name][0])} port bits, {len(blocks[name][1])} unread inputs")
        ports, unread = read_netlist(args.netlist, args.level, blocks)
        if set(ports) != set(signal_pins):
            raise Mismatch(f"netlist ports and DEF signal pins differ: "
                           f"{sorted(set(ports) ^ set(signal_pins))[:8]}")
        wrong = [name for name in ports if signal_pins[name]["direction"] != ports[name].upper()]
        if wrong:
            raise Mismatch(f"{len(wrong)} DEF pins have another direction than the netlist: {wrong[:5]}")
        say(f"netlist: {len(ports)} port bits, as the DEF; {len(unread)} inputs that no cell reads: "
            f"{compact(unread)}")

        # LEF, read as a layout
        options, config = reader_options(args.klayout_tech, args.tech_lef)
        layer_numbers = {}
        for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", Path(args.klayout_tech).read_text()):
            if entry[2] != "251" and "." not in entry[0]:
                layer_numbers[entry[0]] = int(entry[1])
        lef_layout = db.Layout()
        lef_layout.read(str(args.lef), options)
        lef_cell = lef_layout.cell(args.level)
        if lef_cell is None:
            raise Mismatch(f"{args.lef} has no macro {args.level}")
        outline, labels = outline_and_labels(lef_layout, lef_cell, (layer_numbers["DIEAREA"], 0))
        compare_layout("LEF", outline, labels, units * lef_layout.dbu, die, pins, layer_numbers)
        directions = lef_directions(args.lef, args.level)
        wrong = [name for name in ports if directions.get(name) != ports[name].upper()]
        if wrong:
            raise Mismatch(f"LEF: {len(wrong)} pins without the netlist's direction, such as {wrong[:5]}")

        # GDS
        say(f"reading {args.gds}")
        gds = db.Layout()
        gds.read(str(args.gds))
        gds_cell = gds.cell(args.level)
        if gds_cell is None or [cell.name for cell in gds.top_cells()] != [args.level]:
            raise Mismatch(f"{args.gds}: top cells {[cell.name for cell in gds.top_cells()]}, not {args.level}")
        outline_number = layer_numbers.get("DIEAREA")
        if outline_number is None:
            raise Mismatch(f"{args.klayout_tech} maps no DIEAREA layer")
        outline, labels = outline_and_labels(gds, gds_cell, (outline_number, 0))
        compare_layout("GDS", outline, labels, units * gds.dbu, die, pins, layer_numbers)

        # Each hardened block at its DEF place in the GDS
        for entry in args.block:
            name, _ = entry.split("=", 1)
            block = gds.cell(name)
            places = components.get(name, [])
            if block is None or not places:
                raise Mismatch(f"GDS: no block {name}, or the DEF places none")
            block_outline, _ = outline_and_labels(gds, block, (outline_number, 0))
            width, height = round(block_outline.width() * gds.dbu * units), round(block_outline.height() * gds.dbu * units)
            copies = sorted((instance.trans * block_outline) for instance in gds_cell.each_inst()
                            if instance.cell_index == block.cell_index())
            found = sorted(tuple(round(value * gds.dbu * units) for value in (box.left, box.bottom, box.right, box.top))
                           for box in copies)
            expected = sorted((x, y, x + (height if orient in ("W", "E", "FW", "FE") else width),
                               y + (width if orient in ("W", "E", "FW", "FE") else height))
                              for _, x, y, orient in places)
            if found != expected:
                raise Mismatch(f"GDS: the {len(found)} copies of {name} lie at {found}, the DEF places them at {expected}")
            say(f"GDS: {len(found)} copies of {name} at their DEF places")

        # Liberty, read by the timing tool
        libraries = {}
        for entry in args.lib:
            key, path = entry.split("=", 1)
            corner, mode = key.split(":")
            libraries[corner, mode] = path
        held = {}
        for entry in args.model_sdc:
            mode, path = entry.split("=", 1)
            held[mode] = case_analysis(path, ports)
            say(f"{mode} model constraints {path}: no driving cell; held by case analysis: "
                f"{len(held[mode])} ports")
        corner_voltage = {corner: liberty_voltage(path)
                          for corner, path in (entry.split("=", 1) for entry in args.corner_lib)}
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
            names = " ".join(f"{path} {library_name(path)}" for path in libraries.values())
            script.write("set argv_libs {" + names + "}\n" + LIBERTY_DUMP)
            script.flush()
            result = subprocess.run([args.sta, "-no_splash", "-exit", script.name],
                                    capture_output=True, text=True, timeout=900)
        if result.returncode != 0:
            raise Mismatch(f"the timing tool failed on the Liberty views: {(result.stdout + result.stderr)[-500:]}")
        lib_pins = defaultdict(dict)
        lib_arcs = defaultdict(list)
        lib_cells = defaultdict(list)
        for line in result.stdout.splitlines():
            words = line.split()
            if words[:1] == ["CELL"]:
                lib_cells[words[1]].append(words[2])
            elif words[:1] == ["PIN"] and words[2] == args.level:
                lib_pins[words[1]][words[3]] = (words[4], words[5] == "1")
            elif words[:1] == ["ARC"] and words[2] == args.level:
                lib_arcs[words[1]].append((words[3], words[4], words[5]))

        timed_somewhere = defaultdict(set)
        medians = {}
        for (corner, mode), path in sorted(libraries.items()):
            if lib_cells.get(path) != [args.level]:
                raise Mismatch(f"{path}: cells {lib_cells.get(path)}, not {args.level} alone")
            found = lib_pins[path]
            if set(found) != set(ports):
                raise Mismatch(f"{path}: pins and netlist ports differ: {sorted(set(found) ^ set(ports))[:8]}")
            wrong = [name for name in ports if found[name][0] != ports[name]]
            if wrong:
                raise Mismatch(f"{path}: {len(wrong)} pins without the netlist's direction, such as {wrong[:5]}")
            clocks = {name for name, (_, is_clock) in found.items() if is_clock}
            if not clocks:
                raise Mismatch(f"{path}: no clock pin")
            timed = set()
            for source, target, role in lib_arcs[path]:
                if source in clocks and target != source:
                    timed.add(target)
            if mode not in held:
                raise Mismatch(f"no --model-sdc for mode {mode}")
            untimed = sorted(name for name in ports if name not in clocks and name not in timed
                             and not (ports[name] == "input" and (name in unread or name in held[mode])))
            if untimed:
                raise Mismatch(f"{path}: {len(untimed)} ports have no arc to or from a clock, such as {untimed[:6]}")
            timed_somewhere[corner].update(timed | clocks)
            voltage = liberty_voltage(path)
            if corner not in corner_voltage or abs(voltage - corner_voltage[corner]) > 1e-6:
                raise Mismatch(f"{path}: {voltage} V, the {corner} corner's cells {corner_voltage.get(corner)} V")
            medians[corner, mode] = clock_to_output(path)
            say(f"{path}: {len(found)} pins as the netlist, clocks {sorted(clocks)}, "
                f"{len(timed)} ports with clock arcs, {voltage} V, median clock to output "
                f"{medians[corner, mode]:.1f}")

        # Every read input has an arc in some mode, unless every mode holds it, and
        # the corners keep their order
        static = set.intersection(*held.values())
        if static:
            say(f"held in every mode, so without arcs: {sorted(static)}")
        for corner, timed in timed_somewhere.items():
            never = sorted(name for name in ports if name not in timed and name not in unread and name not in static)
            if never:
                raise Mismatch(f"{corner}: {len(never)} read ports have no clock arc in any mode: {never[:6]}")
        for mode in {mode for _, mode in libraries}:
            order = [medians.get((corner, mode)) for corner in ("slow", "typical", "fast")]
            if None in order or not order[0] > order[1] > order[2]:
                raise Mismatch(f"{mode}: median clock to output at slow, typical, fast is {order}, "
                               f"not decreasing, so a model may hold another corner's timing")
        # Each mode's constraints, read alone
        sdcs = dict(entry.split("=", 1) for entry in args.sdc)
        slacks = dict(entry.split("=", 1) for entry in args.sdc_slack)
        block_libs = defaultdict(list)
        for entry in args.sdc_block_lib:
            mode, path = entry.split("=", 1)
            block_libs[mode].append(path)
        for mode in sorted({mode for _, mode in libraries} | set(sdcs)):
            if mode not in sdcs or mode not in slacks:
                raise Mismatch(f"no --sdc and --sdc-slack for mode {mode}")
            say(f"reading {sdcs[mode]} alone")
            problems, clocks, unconstrained = read_back_sdc(args.sta, args.level, sdcs[mode], args.sdc_lib + block_libs[mode],
                                             args.netlist, args.sdc_spef)
            if unconstrained and mode not in args.untimed_gates:
                problems.append(f"{unconstrained} unconstrained endpoints")
            project_path, read_back_path, reference_path = slacks[mode].split(",")
            project, read_back = read_slacks(project_path), read_slacks(read_back_path)
            moved = [line.split() for line in Path(reference_path).read_text().splitlines()]
            if any(len(words) != 4 or not re.fullmatch(r"[0-9]+\.[0-9]+", words[3]) for words in moved):
                raise Mismatch(f"{reference_path}: unread lines")
            tolerance = SLACK_TOLERANCE
            if moved:
                tolerance = round(min(MOVED_TOLERANCE, MOVED_ROUNDING + max(float(words[3]) for words in moved)), 3)
            problems += compare_slacks(project, read_back, tolerance)
            difference = max((abs(project[key] - read_back[key]) for key in project if key in read_back), default=0.0)
            if problems:
                raise Mismatch(f"{sdcs[mode]}: {len(problems)} problems: " + "; ".join(problems[:8]))
            say(f"{sdcs[mode]}: read alone with no warning, source or command of its own, {clocks} clocks, "
                f"{unconstrained} unconstrained endpoints; {len(project)} worst endpoints of the layout session as with the "
                f"project's constraints, within {difference:.2f} ps (allowed {tolerance} ps, {len(moved)} "
                f"reference pins moved off clock gates)")

        say(f"CHECK VIEWS PASS {args.level}: LEF, GDS, {len(libraries)} Liberty views and {len(sdcs)} SDCs agree "
            f"with the DEF and netlist; {len(unread)} unread inputs have no arcs")
        return 0
    except (Mismatch, OSError, ValueError, subprocess.TimeoutExpired) as error:
        say(f"CHECK VIEWS FAIL {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
