#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_state.py
# Reset values of registers made their initial values
# ------------------------------------------------------------------
"""Usage: reset_state.py RTLIL_IN RTLIL_OUT

Gives each register with an asynchronous reset ($adff, $adffe and the
fine-grained $_DFF_xxV_ and $_DFFE_xxVx_ cells) an init attribute of its
reset value, so that the sweep starts both sides in their reset state.
"""

import re
import sys

FINE = re.compile(r'^\$_DFFE?_[NP][NP]([01])[NP]?_$')
BIT = re.compile(r'^(\S+)(?: \[(\d+)\])?$')
WIRE = re.compile(r'^(\s*)wire\s+(?:width (\d+)\s+)?(?:offset (\d+)\s+)?(?:(?:input|output|inout)\s+\d+\s+)?(\S+)\s*$')


def cells(lines):
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 3 and words[0] == 'cell':
            body = []
            index += 1
            while lines[index].strip() != 'end':
                body.append(lines[index].strip())
                index += 1
            yield words[1], words[2], body
        index += 1


def reset_value(kind, body):
    fine = FINE.match(kind)
    if fine:
        return fine.group(1)
    if kind not in ('$adff', '$adffe'):
        return None
    for line in body:
        words = line.split()
        if words[:2] == ['parameter', '\\ARST_VALUE'] and words[2] in ("1'0", "1'1"):
            return words[2][-1]
    sys.exit(f'reset_state: {kind} cell without a one-bit ARST_VALUE')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    lines = open(source).read().split('\n')
    initial = {}
    count = 0
    for kind, name, body in cells(lines):
        value = reset_value(kind, body)
        if value is None:
            continue
        output = [line.split(None, 2)[2] for line in body if line.split()[:2] == ['connect', '\\Q']]
        bit = BIT.match(output[0]) if output else None
        if not bit:
            sys.exit(f'reset_state: register {name} does not drive one named bit')
        index = int(bit.group(2)) if bit.group(2) else None
        initial.setdefault(bit.group(1), {})[index] = value
        count += 1

    # The attribute goes before the wire, after its other attributes
    result = []
    for line in lines:
        match = WIRE.match(line)
        if match and match.group(4) in initial:
            width = int(match.group(2) or 1)
            offset = int(match.group(3) or 0)
            bits = ['x'] * width
            for index, value in initial.pop(match.group(4)).items():
                if index is None and width != 1:
                    sys.exit(f'reset_state: register {match.group(4)} has {width} bits')
                bits[0 if index is None else index - offset] = value
            result.append(f"{match.group(1)}attribute \\init {width}'{''.join(reversed(bits))}")
        result.append(line)
    if initial:
        sys.exit(f'reset_state: no wire for {" ".join(sorted(initial)[:5])}')
    open(target, 'w').write('\n'.join(result))
    print(f'reset_state: {count} registers start at their reset value')


if __name__ == '__main__':
    main()
