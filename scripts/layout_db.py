"""Reading of LEF and DEF for the layout reports"""

import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)      # pin name -> direction
    pin_layers: dict = field(default_factory=dict)  # pin name -> set of layers
    obstructions: set = field(default_factory=set)  # layers closed by OBS


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    status: str = "UNPLACED"


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    box: tuple = (0.0, 0.0, 0.0, 0.0)   # shape relative to x, y

    def outline(self):
        return (self.x + self.box[0], self.y + self.box[1], self.x + self.box[2], self.y + self.box[3])

    def edge(self, die, tolerance=0.002):
        """Die edge that the pin's shape touches, or an empty string."""
        outline = self.outline()
        if abs(outline[1] - die[1]) < tolerance:
            return "south"
        if abs(outline[3] - die[3]) < tolerance:
            return "north"
        if abs(outline[0] - die[0]) < tolerance:
            return "west"
        if abs(outline[2] - die[2]) < tolerance:
            return "east"
        return ""


@dataclass
class Layout:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)          # (x0, y0, x1, y1)
    tracks: dict = field(default_factory=dict)        # (layer, axis) -> [(start, count, step)]
    blockages: list = field(default_factory=list)     # (kind, soft, box)
    nets: dict = field(default_factory=dict)          # net -> list of (component or PIN, pin)
    special_wires: list = field(default_factory=list)  # (net, layer, box)


def read_lefs(paths):
    """Macros of the given LEF files by name."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        in_obs = False
        with open(path) as lef:
            for raw in lef:
                words = raw.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
                    in_obs = False
                elif words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "LAYER":
                    macro.obstructions.add(words[1])
                elif in_obs and words[0] == "END":
                    in_obs = False
                elif words[0] == "SIZE" and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ""
                    macro.pin_layers[pin] = set()
                elif pin is not None and words[0] == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif pin is not None and words[0] == "PORT":
                    in_port = True
                elif pin is not None and in_port and words[0] == "LAYER":
                    macro.pin_layers[pin].add(words[1])
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif pin is not None and words[0] == "END":
                    in_port = False
    return macros


def _sections(text):
    """DEF sections by keyword, each as its text between the header and END."""
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = open(path).read()
    layout = Layout()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match is None:
        raise ValueError(f"{path}: no UNITS")
    layout.units = int(match.group(1))
    scale = 1.0 / layout.units
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match is None:
        raise ValueError(f"{path}: no DIEAREA")
    layout.die = tuple(int(value) * scale for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y = int(match.group(2)), int(match.group(3))
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x = int(match.group(6))
        layout.rows.append((x * scale, y * scale, (x + count_x * step_x) * scale, y * scale))

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                             text, re.M):
        axis, start, count, step, layer = match.groups()
        layout.tracks.setdefault((layer, axis), []).append((int(start) * scale, int(count), int(step) * scale))

    sections = _sections(text)
    for entry in sections["COMPONENTS"].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = Component(words[1].replace("\\", ""), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component.status = word
                component.x = int(words[index + 2]) * scale
                component.y = int(words[index + 3]) * scale
                component.orient = words[index + 5]
        layout.components[component.name] = component

    for entry in re.split(r"^\s*-\s", sections["PINS"], flags=re.M):
        words = entry.replace(";", " ").split()
        if not words:
            continue
        pin = Pin(words[0].replace("\\", ""))
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and not pin.layer:
                pin.layer = words[index + 1]
                x0, y0 = int(words[index + 3]), int(words[index + 4])
                x1, y1 = int(words[index + 7]), int(words[index + 8])
                pin.box = (x0 * scale, y0 * scale, x1 * scale, y1 * scale)
            elif word in ("PLACED", "FIXED"):
                pin.x = int(words[index + 2]) * scale
                pin.y = int(words[index + 3]) * scale
        layout.pins[pin.name] = pin

    for entry in re.split(r"^\s*-\s", sections["NETS"], flags=re.M):
        head = entry.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        name = words[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout.nets[name.replace("\\", "")] = [(instance.replace("\\", ""), pin) for instance, pin in connections]

    for entry in re.split(r"^\s*-\s", sections["SPECIALNETS"], flags=re.M):
        words = entry.split()
        if not words:
            continue
        net = words[0]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)",
                                 entry):
            layer, width = match.group(1), int(match.group(2)) * scale
            x0, y0 = int(match.group(3)) * scale, int(match.group(4)) * scale
            x1 = x0 if match.group(5) == "*" else int(match.group(5)) * scale
            y1 = y0 if match.group(6) == "*" else int(match.group(6)) * scale
            if x0 == x1:
                box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
            layout.special_wires.append((net, layer, box))

    for entry in sections["BLOCKAGES"].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        coordinates = [int(word) * scale for word in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))] \
            if "RECT" in words else []
        if len(coordinates) >= 4:
            layout.blockages.append((words[1], "SOFT" in words, tuple(coordinates[:4])))
    return layout


def placed_box(component, macro):
    """Outline of a placed component."""
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    """Area shared by two boxes."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
