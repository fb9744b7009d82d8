#!/usr/bin/env python3
# ------------------------------------------------------------------
# sweep_status.py
# Proved and unproven points of the swept miter
# ------------------------------------------------------------------
"""Usage: sweep_status.py SWEPT_AIGER MAP_FILE GOLD_RTLIL UNPROVEN [PROVED]

Each output cmp_NAME of the swept miter is one when gold and gate agree
on NAME, an output port of the module (attribute equiv_port) or the
next state NAME$d or clock NAME$c of a cut register. ABC leaves the
output at constant one only where it proved that. PROVED lists the
points that ABC's &cec has proved beside the sweep. The outputs and
registers with a point left unproven are listed in UNPROVEN. Exits 1
if any point is left unproven.
"""

import sys


def output_literals(path):
    data = open(path, 'rb').read()
    lines = data.split(b'\n')
    header = lines[0].split()
    if header[0] not in (b'aig', b'aag'):
        sys.exit(f'sweep_status: {path} is not an AIGER file')
    latches, count = int(header[3]), int(header[4])
    return [int(line.split()[0]) for line in lines[1 + latches:1 + latches + count]]


def module_ports(path):
    # Outputs of gold, and which of them are the module's own ports
    outputs = set()
    ports = set()
    marked = False
    for line in open(path):
        words = line.split()
        if words[:1] == ['wire'] and 'output' in words:
            outputs.add(words[-1].lstrip('\\'))
            if marked:
                ports.add(words[-1].lstrip('\\'))
        if words[:1] != ['attribute']:
            marked = False
        elif words[1] == '\\equiv_port':
            marked = True
    return outputs, ports


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    swept, names_file, gold, unproven_file = sys.argv[1:5]
    expected, ports = module_ports(gold)
    names = {}
    for line in open(names_file):
        words = line.split()
        if words[0] == 'output':
            names[int(words[1])] = words[3]
    literals = output_literals(swept)
    if len(literals) != len(names):
        sys.exit(f'sweep_status: {len(literals)} outputs against {len(names)} names')
    points = {names[index][len('cmp_'):]: literal == 1 for index, literal in enumerate(literals)}
    if len(sys.argv) == 6:
        for name in open(sys.argv[5]).read().split():
            points.setdefault(name, True)

    if set(points) != expected:
        missing = sorted(expected - set(points)) + sorted(set(points) - expected)
        sys.exit(f'sweep_status: points and outputs of gold differ: {" ".join(missing[:10])}')

    outputs = sorted(name for name in points if name in ports)
    registers = sorted({name[:-2] for name in points if name not in outputs})
    failed = [name for name in outputs if not points[name]]
    differ = [name for name in registers if not (points.get(name + '$d', True) and points.get(name + '$c', True))]
    print(f'outputs    {len(outputs):6d} compared {len(outputs) - len(failed):6d} proved '
          f'{len(failed):6d} unproven')
    print(f'registers  {len(registers):6d} compared {len(registers) - len(differ):6d} proved '
          f'{len(differ):6d} unproven')
    for name in failed:
        print(f'  unproven output {name}')
    for name in differ:
        print(f'  unproven register {name}')
    listed = [f'output {name}\n' for name in failed] + [f'register {name}\n' for name in differ]
    open(unproven_file, 'w').write(''.join(listed))
    sys.exit(1 if failed or differ or not outputs else 0)


if __name__ == '__main__':
    main()
