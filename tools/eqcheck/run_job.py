#!/usr/bin/env python3
"""Prove a synthesized or laid-out netlist equal to the RTL of its level."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

TEMPLATE = Path(__file__).with_name('job.yaml.in')
VERDICTS = {0: 'equivalent', 1: 'NOT equivalent', 2: 'no answer', 3: 'candidate refused',
            4: 'job, library or reference refused', 5: 'the checker could not run'}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--work', type=Path, required=True)
    parser.add_argument('--netlist', type=Path, required=True)
    parser.add_argument('--stages', type=Path, required=True)
    parser.add_argument('--reference-command', required=True,
                        help='writes the reference to the file named REFERENCE')
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--clock', action='append', default=[])
    parser.add_argument('--constant', action='append', default=[])
    parser.add_argument('--remove-port', action='append', default=[],
                        help='an output left out of both designs, such as a stitched scan output')
    parser.add_argument('--control-rule-off', action='store_true',
                        help='for a stitched netlist, whose scan paths add readers to registers')
    parser.add_argument('--wall', type=int, required=True)
    parser.add_argument('--threads', type=int, required=True)
    parser.add_argument('--eqcheck', default='eqcheck')
    return parser.parse_args()


def quoted(items):
    return ', '.join(f"'{item}'" for item in items)


def remove_outputs(text, top, ports):
    """Turn outputs of the top module into plain wires and drop them from its port list."""
    header = re.search(rf'^module\s+{re.escape(top)}\s*\((.*?)\);', text, re.M | re.S)
    if not header:
        sys.exit(f'no module {top} in the netlist')
    end = text.find('endmodule', header.end())
    names = [name.strip() for name in header.group(1).split(',')]
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            sys.exit(f'the netlist has no port {port} on {top}')
        names.remove(port)
        body, count = re.subn(rf'^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;',
                              rf'\1wire\2 {port};', body, flags=re.M)
        if count != 1:
            sys.exit(f'the netlist declares no output {port} on {top}')
    ports_text = ',\n    '.join(names)
    return f'{text[:header.start()]}module {top} ({ports_text});{body}{text[end:]}'


def main():
    args = parse_args()
    if not args.clock:
        sys.exit('name at least one clock')

    # The checker refuses links in its paths and inputs in its own folder,
    # so it runs in the real folder with its inputs one folder below.
    work = args.work.resolve()
    inputs = work / 'in'
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # write the word-level reference of the RTL
    reference = inputs / 'ref.v'
    command = args.reference_command.replace('REFERENCE', str(reference))
    for port in args.remove_port:
        command += f' --remove-port {shlex.quote(port)}'
    print(f'writing the reference of {args.top}')
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / 'reference.log').write_text(result.stdout)
    if result.returncode != 0 or not reference.is_file():
        print(result.stdout[-4000:])
        sys.exit(f'the reference of {args.top} was not written')
    findings = Path(f'{reference}.findings')
    if findings.is_file():
        kinds = sorted({line.split()[0] for line in findings.read_text().splitlines() if line.strip()})
        print(f'reference findings: {", ".join(kinds) or "none"}')

    # copy the netlist, less the removed outputs, and the synthesis stages beside it
    netlist = args.netlist.read_text()
    if args.remove_port:
        print(f'leaving out {", ".join(args.remove_port)} on both sides')
        netlist = remove_outputs(netlist, args.top, args.remove_port)
    (inputs / 'net.v').write_text(netlist)
    shutil.copytree(args.stages.resolve(), inputs / 'stages')
    boxes = Path(f'{reference}.boxes')
    if boxes.is_file():
        golden = f"['in/ref.v', 'in/ref.v.boxes']"
        candidate = f"['in/net.v', 'in/ref.v.boxes']"
    else:
        golden = "'in/ref.v'"
        candidate = "'in/net.v'"

    # fill in the job
    control_rule_off = args.control_rule_off or len(args.clock) > 1
    constants = ', '.join(item.replace('=', ': ') for item in args.constant)
    job = TEMPLATE.read_text()
    for key, value in {'REFERENCE': golden, 'NETLIST': candidate, 'TOP': args.top,
                       'LIBS': quoted(os.path.realpath(lib) for lib in args.lib),
                       'CLOCKS': quoted(args.clock), 'CONSTANTS': constants,
                       'CONTROL_RULE': 'off' if control_rule_off else 'on',
                       'WALL': str(args.wall), 'THREADS': str(args.threads)}.items():
        job = job.replace(f'@{key}@', value)
    if control_rule_off:
        print('control rule off: glitches and crossings are not checked by this job')
    (work / 'job.yaml').write_text(job)

    # run the proof; only a proof of equivalence passes
    print(f'proving {args.netlist} against the RTL of {args.top} (at most {args.wall} s)')
    result = subprocess.run([*shlex.split(args.eqcheck), '--config', 'job.yaml'], cwd=work)
    verdict = VERDICTS.get(result.returncode, f'exit {result.returncode}')
    print(f'{args.top}: {verdict}, report in {work}')
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == '__main__':
    main()
