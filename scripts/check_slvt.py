#!/usr/bin/env python3
"""SLVT share of a netlist's standard cells."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ASAP7 standard cells carry their threshold as the last part of the name.
CELL_PATTERN = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", re.IGNORECASE)
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "specify", "endspecify", "timescale",
}
TOKEN_PATTERN = re.compile(r"\\\S+\s|[A-Za-z_$][A-Za-z0-9_$]*|[();,.#\[\]:{}=`'\"]|\S")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    """Count the instances of each cell or module type in every module of a netlist."""
    text = strip_comments(path.read_text(errors="replace"))
    modules = {}
    current = None
    counts = None
    statement = []
    for token in TOKEN_PATTERN.findall(text):
        token = token.strip()
        if current is None:
            if token == "module":
                current = ""
            elif token not in (";",):
                raise NetlistError(f"{path}: text outside a module near '{token}'")
            continue
        if current == "":
            current = token
            counts = Counter()
            statement = []
            header_done = False
            continue
        if token == "endmodule":
            if statement:
                raise NetlistError(f"{path}: unterminated statement in module {current}")
            modules[current] = counts
            current = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if not header_done:
            header_done = True
            statement = []
            continue
        if statement and statement[0] not in KEYWORDS:
            cell = statement[0]
            if len(statement) < 3 or "(" not in statement:
                raise NetlistError(f"{path}: unreadable statement in module {current}: "
                                   f"{' '.join(statement[:6])}")
            counts[cell] += 1
        statement = []
    if current is not None:
        raise NetlistError(f"{path}: module {current or '?'} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def read_def(path):
    """Count the placed components of each type in a DEF file."""
    counts = Counter()
    design = None
    expected = None
    inside = False
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[0] == "COMPONENTS" and len(words) >= 2:
            expected = int(words[1])
            inside = True
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            inside = False
        elif inside and words[0] == "-":
            if len(words) < 3:
                raise NetlistError(f"{path}: unreadable component line: {line.strip()}")
            counts[words[2]] += 1
    if design is None or expected is None:
        raise NetlistError(f"{path}: no DESIGN or COMPONENTS section")
    if sum(counts.values()) != expected:
        raise NetlistError(f"{path}: COMPONENTS declares {expected}, "
                           f"but {sum(counts.values())} were read")
    return {design: counts}


def flatten(name, modules, memo, stack=()):
    """Cell counts of a module with every module of the inputs expanded."""
    if name in memo:
        return memo[name]
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    total = Counter()
    for cell, number in modules[name].items():
        if cell in modules:
            for inner, count in flatten(cell, modules, memo, stack + (name,)).items():
                total[inner] += count * number
        else:
            total[cell] += number
    memo[name] = total
    return total


def share(counts):
    by_threshold = Counter()
    others = Counter()
    physical = 0
    for cell, number in counts.items():
        match = CELL_PATTERN.match(cell)
        if match and PHYSICAL_PATTERN.match(cell):
            physical += number
        elif match:
            by_threshold[match.group(1)] += number
        else:
            others[cell] += number
    return by_threshold, others, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="Verilog netlists or DEF files; modules of one are expanded in another")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    # read every input
    modules = {}
    tops = []
    for path in args.netlists:
        print(f"reading {path}")
        if not path.is_file() or path.stat().st_size == 0:
            print(f"FAIL: {path} is missing or empty")
            return 1
        try:
            found = read_def(path) if path.suffix == ".def" else read_verilog(path)
        except (NetlistError, ValueError, UnicodeDecodeError) as error:
            print(f"FAIL: {error}")
            return 1
        instantiated = {cell for counts in found.values() for cell in counts}
        roots = [name for name in found if name not in instantiated]
        if len(roots) != 1:
            print(f"FAIL: {path} has {len(roots)} top modules ({', '.join(roots)})")
            return 1
        modules.update(found)
        tops.append(roots[0])

    # judge each input's top with the others' modules expanded
    failed = False
    memo = {}
    for path, top in zip(args.netlists, tops):
        by_threshold, others, physical = share(flatten(top, modules, memo))
        cells = sum(by_threshold.values())
        if cells == 0:
            print(f"FAIL: {top} in {path} has no ASAP7 standard cells")
            failed = True
            continue
        percent = 100.0 * by_threshold["SL"] / cells
        verdict = "pass" if percent <= args.limit else "FAIL"
        print(f"{top}: {cells} standard cells: RVT {by_threshold['R']}, LVT {by_threshold['L']}, "
              f"SLVT {by_threshold['SL']} ({percent:.1f}%, limit {args.limit:g}%): {verdict}")
        if physical:
            print(f"{top}: {physical} tap, fill and decap cells not counted")
        if others:
            listed = ", ".join(f"{cell} {number}" for cell, number in sorted(others.items()))
            print(f"{top}: not counted: {listed}")
        failed |= verdict != "pass"

    print("SLVT check " + ("failed" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
