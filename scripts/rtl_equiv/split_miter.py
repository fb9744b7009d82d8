#!/usr/bin/env python3
# ------------------------------------------------------------------
# split_miter.py
# Miter split into combinational and sequential points
# ------------------------------------------------------------------
"""Usage: split_miter.py MITER GOLD_RTLIL COMBINATIONAL SEQUENTIAL SEQUENTIAL_MAP [ADDED]

MITER is a binary AIGER file with symbols whose outputs are, for each
point NAME, gold_NAME, gate_NAME and cmp_NAME. A point whose cone holds
no flip-flop goes to COMBINATIONAL as output pairs of gold_NAME and
gate_NAME, bit by bit, with the flip-flops made inputs, and is listed
in COMBINATIONAL.points. The other points go to SEQUENTIAL as cmp_NAME,
with a map file of the yosys form, for the sweep, and so do the points
listed in the file ADDED.

The symbols name the bits of a port wider than one bit NAME[BIT], at
the width of the port in GOLD_RTLIL. The map file of write_aiger is
not used, as it leaves out constant outputs.
"""

import random
import re
import sys


def number(data, position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7f) << shift
        if not byte & 0x80:
            return value, position
        shift += 7


def read(path):
    data = open(path, 'rb').read()
    end = data.index(b'\n')
    header = data[:end].split()
    if header[0] != b'aig':
        sys.exit(f'split_miter: {path} is not a binary AIGER file')
    variables, inputs, latches, outputs, ands = map(int, header[1:6])
    position = end + 1
    lines = []
    for _ in range(latches + outputs):
        end = data.index(b'\n', position)
        lines.append(data[position:end].split())
        position = end + 1
    gates_start = position
    fanins = {}
    literals = {}
    for index in range(ands):
        first, position = number(data, position)
        second, position = number(data, position)
        left = 2 * (inputs + latches + 1 + index)
        right0 = left - first
        right1 = right0 - second
        fanins[left // 2] = (right0 // 2, right1 // 2)
        literals[left // 2] = (right0, right1)
    gates_end = position
    symbols = {}
    for line in data[position:].decode().split('\n'):
        if line == 'c':
            break
        if line.startswith('o'):
            index, name = line[1:].split(' ', 1)
            symbols[int(index)] = name
    return {
        'symbols': symbols,
        'variables': variables, 'inputs': inputs, 'latches': latches, 'ands': ands,
        'latch_lines': lines[:latches], 'outputs': [int(line[0]) for line in lines[latches:]],
        'gates': data[gates_start:gates_end], 'fanins': fanins, 'literals': literals,
    }


def sequential_variables(aiger):
    first = aiger['inputs'] + 1
    last = aiger['inputs'] + aiger['latches']
    marked = {}
    for variable in sorted(aiger['fanins']):
        left, right = aiger['fanins'][variable]
        marked[variable] = any(first <= side <= last or marked.get(side, False) for side in (left, right))
    return lambda variable: first <= variable <= last or marked.get(variable, False)


def check_compares(aiger, bits, points, widths):
    # Each cmp_NAME must be one exactly where gold_NAME equals gate_NAME,
    # which random simulation checks before any proof relies on it
    ones = (1 << 64) - 1
    generator = random.Random(1)
    for _ in range(4):
        values = {0: 0}
        for variable in range(1, aiger['inputs'] + aiger['latches'] + 1):
            values[variable] = generator.getrandbits(64)
        for variable in sorted(aiger['literals']):
            left, right = aiger['literals'][variable]
            values[variable] = ((values[left // 2] ^ (ones if left & 1 else 0))
                                & (values[right // 2] ^ (ones if right & 1 else 0)))

        def value(index):
            literal = aiger['outputs'][index]
            return values[literal // 2] ^ (ones if literal & 1 else 0)

        for point in points:
            sides = [bits.get(side + point, {}) for side in ('gold_', 'gate_')]
            if not all(set(side) == set(range(widths[point])) for side in sides):
                continue
            equal = ones
            for bit in range(widths[point]):
                equal &= ~(value(sides[0][bit]) ^ value(sides[1][bit])) & ones
            if value(bits['cmp_' + point][0]) != equal:
                sys.exit(f'split_miter: cmp_{point} does not compare gold_{point} with gate_{point}')


def write(path, aiger, outputs, keep_latches):
    inputs = aiger['inputs'] + (0 if keep_latches else aiger['latches'])
    latches = aiger['latches'] if keep_latches else 0
    header = f"aig {aiger['variables']} {inputs} {latches} {len(outputs)} {aiger['ands']}\n"
    body = b''
    if keep_latches:
        body = b''.join(b' '.join(line) + b'\n' for line in aiger['latch_lines'])
    body += b''.join(f'{literal}\n'.encode() for literal in outputs)
    open(path, 'wb').write(header.encode() + body + aiger['gates'])


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    miter, gold, combinational, sequential, sequential_map = sys.argv[1:6]
    added = set(open(sys.argv[6]).read().split()) if len(sys.argv) == 7 else set()
    aiger = read(miter)
    widths = {}
    for line in open(gold):
        words = line.split()
        if words[:1] == ['wire'] and 'output' in words:
            widths[words[-1].lstrip('\\')] = int(words[2]) if words[1] == 'width' else 1

    # Bits of each output port of the miter
    bits = {}
    for index in range(len(aiger['outputs'])):
        if index not in aiger['symbols']:
            sys.exit(f'split_miter: output {index} of {miter} has no symbol')
        name = aiger['symbols'][index]
        found = re.match(r'^((?:gold|gate)_(.*))\[(\d+)\]$', name)
        if found and widths.get(found.group(2), 1) > 1:
            bits.setdefault(found.group(1), {})[int(found.group(3))] = index
        else:
            bits.setdefault(name, {})[0] = index
    points = sorted(name[len('cmp_'):] for name in bits if name.startswith('cmp_'))
    if set(points) != set(widths):
        sys.exit(f'split_miter: the miter compares {len(points)} of {len(widths)} ports')
    check_compares(aiger, bits, points, widths)
    depends = sequential_variables(aiger)
    pairs = []
    compared = []
    for point in points:
        every = set(range(widths.get(point, 0)))
        sides = [bits.get(side + point, {}) for side in ('gold_', 'gate_')]
        literals = [aiger['outputs'][index] for side in sides for index in side.values()]
        if every and all(set(side) == every for side in sides) \
                and not any(depends(literal // 2) for literal in literals):
            pairs.append(point)
        if point in added or point not in pairs:
            compared.append(point)
    paired = []
    for point in pairs:
        for bit in range(widths[point]):
            paired += [aiger['outputs'][bits['gold_' + point][bit]], aiger['outputs'][bits['gate_' + point][bit]]]
    write(combinational, aiger, paired, False)
    write(sequential, aiger, [aiger['outputs'][bits['cmp_' + point][0]] for point in compared], True)
    with open(sequential_map, 'w') as handle:
        for index, point in enumerate(compared):
            handle.write(f'output {index} 0 cmp_{point}\n')
    with open(combinational + '.points', 'w') as handle:
        handle.write(''.join(f'{point}\n' for point in pairs))
    print(f'split_miter: {len(pairs)} combinational points, {len(points) - len(pairs)} sequential')


if __name__ == '__main__':
    main()
