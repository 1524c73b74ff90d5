#!/usr/bin/env python3
"""Cells, area, slack and threshold shares of one synthesis run."""

import re
import sys
from collections import Counter
from pathlib import Path

ESTIMATE = re.compile(r'\[FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+); (.*)$', re.M)
SLACK = re.compile(r'with (-?[\d.]+) ps to spare|miss\w* by (-?[\d.]+) ps|short by ([\d.]+) ps')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(', re.M)
THRESHOLD = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: synth_summary.py LEVEL FOLDER')
    level, folder = sys.argv[1], Path(sys.argv[2])
    log = (folder / 'synth.log').read_text()
    netlist = (folder / f'{level}.v').read_text()

    # figures of the run's own estimate
    match = ESTIMATE.search(log)
    if not match:
        sys.exit(f'{folder}/synth.log: no cell and slack estimate found')
    cells, registers, area, timing = match.groups()
    slack = SLACK.search(timing)
    if not slack:
        sys.exit(f'{folder}/synth.log: slack not understood: {timing}')
    worst = float(slack.group(1)) if slack.group(1) else -abs(float(slack.group(2) or slack.group(3)))

    # count the netlist's instances by master
    body = netlist[netlist.index(f'module {level}'):]
    body = body[:body.index('endmodule')]
    masters = Counter(master for master, _ in INSTANCE.findall(body) if master not in ('module', 'input', 'output', 'wire'))
    thresholds = Counter()
    flops = Counter()
    for master, count in masters.items():
        found = THRESHOLD.search(master)
        if found:
            thresholds[found.group(1)] += count
            if master.startswith(('DFF', 'SDF', 'ICG')):
                flops[found.group(1)] += count
    standard = sum(thresholds.values())
    if not standard:
        sys.exit(f'{folder}/{level}.v: no standard cells found')
    others = {master: count for master, count in masters.items() if not THRESHOLD.search(master)}

    print(f'{level}: {cells} cells, {registers} registers, area {float(area):.1f} um2, '
          f'worst slack {worst:.1f} ps at the slow corner (synthesis estimate)')
    print(f'{level}: standard cells {standard}: ' +
          ', '.join(f'{name} {thresholds[tag]} ({100.0 * thresholds[tag] / standard:.1f}%)'
                    for tag, name in (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT'))))
    print(f'{level}: flops and clock gates by threshold: ' +
          ', '.join(f'{tag} {flops[tag]}' for tag in ('R', 'L', 'SL')))
    print(f'{level}: other instances: ' +
          (', '.join(f'{master} {count}' for master, count in sorted(others.items())) or 'none'))
    if 100.0 * thresholds['SL'] / standard > 32.0:
        print(f'{level}: SLVT share over 32%')
    if flops['SL']:
        print(f'{level}: SLVT flops or clock gates present')


if __name__ == '__main__':
    main()
