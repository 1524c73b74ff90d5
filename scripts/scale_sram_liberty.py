#!/usr/bin/env python3
"""Scale the internal power of an SRAM Liberty view."""

import argparse
import re
import sys
from pathlib import Path

VALUES = re.compile(r'(values\s*\(\s*)(.*?)(\s*\)\s*;?\s*)$')
NUMBER = re.compile(r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?')
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*([^;]+);')


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('liberty', type=Path, help='the kit view')
    parser.add_argument('--power-mw', type=float, required=True,
                        help='clock power of one macro at the given frequency')
    parser.add_argument('--frequency-ghz', type=float, required=True)
    parser.add_argument('--output', type=Path, required=True)
    return parser.parse_args()


def read_groups(lines):
    """Give each line the stack of groups that it lies in."""
    stack = []
    for line in lines:
        match = GROUP.match(line)
        if match:
            stack.append((match.group(1), match.group(2).strip().strip('"')))
        yield line, list(stack)
        depth = line.count('{') - line.count('}')
        for _ in range(-depth if depth < 0 else 0):
            stack.pop()
        if match and depth <= 0:
            stack.pop()


def clock_pins(lines):
    pins = set()
    for line, stack in read_groups(lines):
        attribute = ATTRIBUTE.match(line)
        if attribute and attribute.group(1) == 'clock' and attribute.group(2).strip() == 'true':
            pins.add(stack[-1][1])
    return pins


def power_groups(stack):
    kinds = [kind for kind, _ in stack]
    return 'internal_power' in kinds and ('rise_power' in kinds or 'fall_power' in kinds)


def clock_energy(lines, pins):
    """Energy of one clock cycle on every clock pin, in the library's unit."""
    total = 0.0
    for line, stack in read_groups(lines):
        match = VALUES.search(line)
        if not match or not power_groups(stack):
            continue
        pin = [name for kind, name in stack if kind == 'pin']
        if not pin or pin[0] not in pins:
            continue
        numbers = [float(value) for value in NUMBER.findall(match.group(2))]
        total += max(numbers)
    return total


def scale(lines, factor):
    for line, stack in read_groups(lines):
        match = VALUES.search(line)
        if match and power_groups(stack):
            scaled = NUMBER.sub(lambda number: f'{float(number.group(0)) * factor:.6g}', match.group(2))
            line = line[:match.start(2)] + scaled + line[match.end(2):]
        yield line


def main():
    args = parse_args()
    lines = args.liberty.read_text().splitlines(keepends=True)
    if any(line.rstrip().endswith('\\') for line, stack in read_groups(lines) if power_groups(stack)):
        sys.exit(f'{args.liberty}: power tables that span lines are not handled')

    # find the clock pins and their energy per cycle
    pins = clock_pins(lines)
    if not pins:
        sys.exit(f'{args.liberty}: no clock pin found')
    energy_pj = clock_energy(lines, pins)
    if energy_pj <= 0:
        sys.exit(f'{args.liberty}: no internal power on the clock pins {sorted(pins)}')
    kit_mw = energy_pj * args.frequency_ghz
    factor = args.power_mw / kit_mw

    # write the scaled copy
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(''.join(scale(lines, factor)))
    check = clock_energy(args.output.read_text().splitlines(keepends=True), pins) * args.frequency_ghz
    print(f'{args.liberty.name}: clock pins {",".join(sorted(pins))}, '
          f'{kit_mw:.3f} mW in the kit, scaled by {factor:.4f} to {check:.3f} mW')
    if abs(check - args.power_mw) > 1e-3:
        sys.exit(f'{args.output}: scaled clock power {check:.4f} mW, wanted {args.power_mw} mW')


if __name__ == '__main__':
    main()
