#!/usr/bin/env python3
"""Routed levels against zero router markers and non-negative slack"""

import argparse
import re
import sys
from pathlib import Path

# figures of the final stage's summary line, and the bound that each must meet
BOUNDS = {
    'router_violations': ('max', 0.0),
    'wiring_faults': ('max', 0.0),
    'antenna_violations': ('max', 0.0),
    'setup_wns_ps': ('min', 0.0),
    'hold_wns_ps': ('min', 0.0),
}


def read_pending(path):
    """Project keys (LEVEL.FIGURE) of the pending list, with their reasons."""
    pending = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith('#'):
            continue
        key, _, reason = line.strip().partition(' ')
        pending[key] = reason.strip()
    return pending


def read_summary(path, stage):
    """Figures of one summary line, 'STAGE: name=value ...'; every field must parse."""
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != 1 or not lines[0].startswith(f'{stage}:'):
        raise ValueError(f'{path}: expected one line starting "{stage}:"')
    figures = {}
    for field in lines[0][len(stage) + 1:].split():
        match = re.fullmatch(r'([a-z_]+)=(-?[0-9]+(?:\.[0-9]+)?)', field)
        if not match:
            raise ValueError(f'{path}: cannot read the field "{field}"')
        figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('levels', nargs='+')
    parser.add_argument('--build', type=Path, default=Path('build'))
    parser.add_argument('--stage', default='final')
    parser.add_argument('--pending', type=Path, default=Path('signoff/pending'))
    parser.add_argument('--key-suffix', default='', help="added to each level's name in the keys, such as _port_disable")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = 0
    for level in args.levels:
        summary = args.build / level / 'layout' / f'{args.stage}.summary.txt'
        print(f'check_route: reading {summary}')
        try:
            figures = read_summary(summary, args.stage)
        except (OSError, ValueError) as error:
            print(f'check_route: FAIL {level}: {error}')
            failures += 1
            continue

        for name, (kind, bound) in BOUNDS.items():
            if name not in figures:
                print(f'check_route: FAIL {level}: the summary has no {name}')
                failures += 1
                continue
            value = figures[name]
            met = value <= bound if kind == 'max' else value >= bound
            key = f'{level}{args.key_suffix}.{name}'
            if met:
                print(f'check_route: pass {key} = {value:g}')
                if key in pending:
                    print(f'check_route: FAIL {key} is met but still listed as pending')
                    failures += 1
            elif key in pending:
                print(f'check_route: open {key} = {value:g}, pending: {pending[key]}')
            else:
                print(f'check_route: FAIL {key} = {value:g} ({kind} {bound:g}), not listed as pending')
                failures += 1

    print(f'check_route: {"FAIL" if failures else "PASS"}, {failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
