#!/usr/bin/env python3
"""Write a mode's SDC as one file, with the parts that it sources inlined."""

import argparse
import re
from pathlib import Path

FOLDER = re.compile(r'^\s*set\s+constraints\s+\[file dirname \[info script\]\]\s*$')
SOURCE = re.compile(r'^\s*source\s+\$constraints/(\S+)\s*$')


def inline(path, depth=0):
    if depth > 8:
        raise SystemExit(f'{path}: sources nest too deep')
    lines = []
    for line in path.read_text().splitlines():
        if FOLDER.match(line):
            continue
        match = SOURCE.match(line)
        if match:
            part = path.parent / match.group(1)
            if not part.is_file():
                raise SystemExit(f'{path}: sources {part}, which is missing')
            lines.append(f'# {part}')
            lines.extend(inline(part, depth + 1))
            continue
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('sdc', type=Path)
    parser.add_argument('--output', type=Path, required=True)
    args = parser.parse_args()
    header = f'# Generated from {args.sdc} by scripts/flatten_sdc.py'
    args.output.write_text('\n'.join([header] + inline(args.sdc)) + '\n')
    print(f'wrote {args.output}')


if __name__ == '__main__':
    main()
