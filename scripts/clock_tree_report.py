#!/usr/bin/env python3
"""Clock tree shape"""

import argparse
import collections
import re
import statistics
import sys


def read_def(path):
    """Placed instances (master, x, y in um) and the clock nets' pins"""
    instances = {}
    clock_nets = {}
    units = 1000
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith(("END COMPONENTS", "END NETS")):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if ";" not in line:
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
                if match:
                    instances[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                 int(match.group(4)) / units)
            elif "USE CLOCK" in text:
                name = re.match(r"\s*-\s+(\S+)", text).group(1)
                clock_nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    return instances, clock_nets


def main():
    parser = argparse.ArgumentParser(description="Count a clock tree's cells by kind and level from a DEF.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    print(f"clock_tree_report: reading {args.def_file}")
    instances, clock_nets = read_def(args.def_file)
    if not clock_nets:
        sys.exit(f"clock_tree_report: no clock nets in {args.def_file}")

    def kind(name):
        if name == "PIN":
            return "port"
        master = instances[name][0]
        if master.startswith(("BUF", "INV")):
            return "buffer"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fake"):
            return "memory"
        return "register"

    # Drivers and loads of every clock net
    parent = {}
    loads = {}
    for net, pins in clock_nets.items():
        drivers = [pin for pin in pins if pin[0] == "PIN" or pin[1] in ("Y", "GCLK")]
        if len(drivers) != 1:
            sys.exit(f"clock_tree_report: clock net {net} has {len(drivers)} drivers")
        driver = drivers[0][0]
        loads[driver] = [pin for pin in pins if pin is not drivers[0]]
        for instance, _ in loads[driver]:
            parent[instance] = driver

    def cells_above(name):
        count = 0
        while parent.get(name, "PIN") != "PIN":
            name = parent[name]
            count += 1
        return count

    def tree_of(name):
        while parent.get(name, "PIN") != "PIN" and kind(parent[name]) == "buffer":
            name = parent[name]
        return "gate" if kind(parent.get(name, "PIN")) == "gate" else "root"

    # Tree cells by kind
    buffers = [name for name in loads if name != "PIN" and kind(name) == "buffer"]
    gates = [name for name in instances if kind(name) == "gate"]
    memory_buffers = [name for name in buffers if name.startswith("clkbuf_memory")]
    by_tree = collections.Counter(tree_of(name) for name in buffers if name not in memory_buffers)
    print(f"clock cells {len(buffers) + len(gates)}: buffers {by_tree['root']} in the root tree, "
          f"{by_tree['gate']} behind gates, {len(memory_buffers)} at memories; gates {len(gates)}")

    # Leaves: buffers that drive registers
    fanouts = []
    spans = []
    masters = collections.Counter()
    for driver, pins in loads.items():
        if driver == "PIN" or kind(driver) != "buffer":
            continue
        registers = [name for name, _ in pins if kind(name) == "register"]
        if not registers:
            continue
        xs = [instances[name][1] for name in registers]
        ys = [instances[name][2] for name in registers]
        fanouts.append(len(registers))
        spans.append(max(xs) - min(xs) + max(ys) - min(ys))
        masters[instances[driver][0]] += 1
    if not fanouts:
        sys.exit("clock_tree_report: no buffer drives a register")
    print(f"leaf buffers {len(fanouts)}, {sum(fanouts)} registers: "
          f"{statistics.mean(fanouts):.1f} a leaf on average, at most {max(fanouts)}; "
          f"half-perimeter of a leaf's registers {statistics.mean(spans):.1f} um on average")
    print("leaf buffers by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))

    # Levels from the clock port
    gate_levels = collections.Counter(cells_above(name) for name in gates)
    print("gates by buffers above them: " + ", ".join(f"{level}: {count}" for level, count in sorted(gate_levels.items())))
    register_levels = collections.Counter(cells_above(name) for name, (master, _, _) in instances.items()
                                          if name in parent and kind(name) == "register")
    print("registers by cells above them: "
          + ", ".join(f"{level}: {count}" for level, count in sorted(register_levels.items())))


if __name__ == "__main__":
    main()
