#!/usr/bin/env python3
"""Open pin windows in a block abstract whose layers are closed over its area"""

import argparse
import re
import sys
from pathlib import Path

RECT = re.compile(r'^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;')


def subtract(box, holes):
    """Cut axis-aligned holes out of a box; returns rectangles, slab by slab along x."""
    x0, y0, x1, y1 = box
    xs = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2]) if x0 < x < x1})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        cuts = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        spans = []
        bottom = y0
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1:
            spans.append((bottom, y1))
        spans = tuple(span for span in spans if span[1] > span[0])
        if slabs and slabs[-1][2] == spans and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef', type=Path)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--clearance', type=float, default=0.072,
                        help='room kept open around each pin, in um')
    parser.add_argument('--output', type=Path, required=True)
    args = parser.parse_args()

    lines = args.lef.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.strip() == f'MACRO {args.macro}'), None)
    if start is None:
        sys.exit(f'abstract_lef: {args.lef} has no macro {args.macro}')
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == f'END {args.macro}')

    # Read the outline and every signal pin's shapes by layer. Supply pins stay
    # closed, since their rails run through the whole block.
    width = height = None
    pins = {}
    layer = None
    in_obs = False
    signal = False
    for line in lines[start:end]:
        words = line.split()
        if words[:1] == ['SIZE']:
            width, height = float(words[1]), float(words[3])
        elif words[:1] == ['PIN']:
            signal = True
        elif words[:1] == ['USE'] and words[1] in ('POWER', 'GROUND'):
            signal = False
        elif words[:1] == ['OBS']:
            in_obs = True
        elif words[:1] == ['LAYER']:
            layer = words[1]
        elif not in_obs and signal and (match := RECT.match(line)):
            pins.setdefault(layer, []).append(tuple(float(v) for v in match.groups()[1:]))
    if width is None:
        sys.exit(f'abstract_lef: {args.macro} has no SIZE')

    # Clip each obstruction to the outline and open the pins of its layer.
    # The closed layers count as wide metal, which needs 0.072 um to any
    # wire in the kit's spacing tables, so the windows keep that much.
    out = lines[:start]
    layer = None
    in_obs = False
    windows = 0
    closed = set()
    for line in lines[start:end]:
        words = line.split()
        if words[:1] == ['OBS']:
            in_obs = True
        elif words[:1] == ['LAYER']:
            layer = words[1]
            if in_obs:
                closed.add(layer)
        elif in_obs and words == ['END']:
            # Close each cut layer between two closed metals, so that the
            # router leaves the pins by their own layer and drops no via
            # inside the block, where the slice's own wires lie.
            cut_count = 0
            for number in range(1, 10):
                if f'M{number}' in closed and f'M{number + 1}' in closed:
                    out.append(f'    LAYER V{number} ;')
                    out.append(f'     RECT 0.0000 0.0000 {width:.4f} {height:.4f} ;')
                    cut_count += 1
            print(f'abstract_lef: {cut_count} cut layers closed')
        match = RECT.match(line) if in_obs else None
        if not match:
            out.append(line)
            continue
        indent = match.group(1)
        x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
        box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        margin = args.clearance
        holes = [(p[0] - margin, p[1] - margin, p[2] + margin, p[3] + margin)
                 for p in pins.get(layer, [])
                 if p[0] < box[2] and p[2] > box[0] and p[1] < box[3] and p[3] > box[1]]
        windows += len(holes)
        for rect in subtract(box, holes):
            out.append(f'{indent}RECT {rect[0]:.4f} {rect[1]:.4f} {rect[2]:.4f} {rect[3]:.4f} ;')
    out.extend(lines[end:])
    args.output.write_text('\n'.join(out) + '\n')
    print(f'abstract_lef: {args.macro} {width} x {height} um, {windows} pin windows opened, '
          f'wrote {args.output}')


if __name__ == '__main__':
    main()
