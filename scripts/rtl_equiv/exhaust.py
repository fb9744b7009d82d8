#!/usr/bin/env python3
# ------------------------------------------------------------------
# exhaust.py
# Combinational points proved by exhaustive simulation
# ------------------------------------------------------------------
"""Usage: exhaust.py SWEPT POINTS GOLD_RTLIL PROVED OTHERS OTHERS_AIGER [INPUTS]

SWEPT is the combinational file of split_miter.py after ABC's SAT
sweep, with output pairs of the points listed in POINTS. A point is
proved where the sweep has made each of its pairs one node. Each other
point whose two sides depend on at most INPUTS inputs (30 by default)
is simulated on all values of those inputs, and proved if the sides
never differ. The points left are listed in OTHERS and their pairs
written to OTHERS_AIGER, for ABC's &cec.
"""

import os
import sys

import numpy

# The sibling script is imported without leaving a bytecode cache in
# the repository
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from split_miter import read, write  # noqa: E402

CHUNK = 12
ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)
PATTERNS = [numpy.uint64(value) for value in (
    0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
    0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000)]


def cone(aiger, literals):
    inputs = aiger['inputs']
    found = set()
    stack = [literal // 2 for literal in literals]
    while stack:
        variable = stack.pop()
        if variable in found or variable <= inputs:
            continue
        found.add(variable)
        stack.extend(aiger['fanins'][variable])
    return sorted(found)


def differing(aiger, members, support):
    # Input k below 6 takes a fixed pattern within each 64-bit word, and
    # input k above takes bit k - 6 of the word's index
    position = {variable: index for index, variable in enumerate(support)}
    nodes = cone(aiger, [literal for _, pairs in members for pair in pairs for literal in pair])
    words = 1 << max(len(support) - 6, 0)
    step = min(words, 1 << CHUNK)
    found = set()

    def value(values, literal):
        return values[literal // 2] ^ ONES if literal & 1 else values[literal // 2]

    for base in range(0, words, step):
        index = numpy.arange(base, base + step, dtype=numpy.uint64)
        values = {0: numpy.zeros(step, dtype=numpy.uint64)}
        for variable, k in position.items():
            if k < 6:
                values[variable] = numpy.full(step, PATTERNS[k], dtype=numpy.uint64)
            else:
                bit = (index >> numpy.uint64(k - 6)) & numpy.uint64(1)
                values[variable] = numpy.uint64(0) - bit
        for variable in nodes:
            left, right = aiger['literals'][variable]
            values[variable] = value(values, left) & value(values, right)
        for point, pairs in members:
            if point not in found and any(numpy.any(value(values, gold) != value(values, gate))
                                          for gold, gate in pairs):
                found.add(point)
    return found


def main():
    if len(sys.argv) not in (7, 8):
        sys.exit(__doc__)
    swept, points_file, gold, proved_file, others_file, others_aiger = sys.argv[1:7]
    limit = int(sys.argv[7]) if len(sys.argv) == 8 else 30
    aiger = read(swept)
    widths = {}
    for line in open(gold):
        words = line.split()
        if words[:1] == ['wire'] and 'output' in words:
            widths[words[-1].lstrip('\\')] = int(words[2]) if words[1] == 'width' else 1
    points = open(points_file).read().split()

    # Support of every node as a bit mask of the inputs
    inputs = aiger['inputs']
    support = {0: 0}
    for variable in range(1, inputs + 1):
        support[variable] = 1 << (variable - 1)
    for variable in sorted(aiger['fanins']):
        left, right = aiger['fanins'][variable]
        support[variable] = support[left] | support[right]

    # Points that the sweep left, grouped by the inputs they depend on
    proved = []
    groups = {}
    others = []
    pairs_of = {}
    position = 0
    for point in points:
        count = widths[point]
        outputs = aiger['outputs'][position:position + 2 * count]
        position += 2 * count
        pairs = list(zip(outputs[0::2], outputs[1::2]))
        pairs_of[point] = pairs
        if all(gold == gate for gold, gate in pairs):
            proved.append(point)
            continue
        mask = 0
        for literal in outputs:
            mask |= support[literal // 2]
        if mask.bit_count() <= limit:
            groups.setdefault(mask, []).append((point, pairs))
        else:
            others.append(point)
    if position != len(aiger['outputs']):
        sys.exit(f'exhaust: {len(points)} points do not fill {swept}')
    swept_count = len(proved)

    # A group is simulated once with the points of every smaller group
    # whose inputs it holds
    merged = {}
    for mask in sorted(groups, key=lambda mask: -mask.bit_count()):
        home = next((big for big in merged if mask & big == mask), None)
        merged.setdefault(home if home is not None else mask, []).extend(groups[mask])
    for mask, members in merged.items():
        variables = [variable for variable in range(1, inputs + 1) if mask >> (variable - 1) & 1]
        found = differing(aiger, members, variables)
        proved += [point for point, _ in members if point not in found]
        others += sorted(found)

    open(proved_file, 'w').write(''.join(f'{point}\n' for point in proved))
    open(others_file, 'w').write(''.join(f'{point}\n' for point in others))
    write(others_aiger, aiger, [literal for point in others for pair in pairs_of[point] for literal in pair], False)
    print(f'exhaust: {swept_count} points proved by the sweep, {len(proved) - swept_count} by '
          f'simulation, {len(others)} left')


if __name__ == '__main__':
    main()
