#!/usr/bin/env python3
# ------------------------------------------------------------------
# pair_registers.py
# Registers cut where both sides name them alike
# ------------------------------------------------------------------
"""Usage: pair_registers.py GOLD_IN GATE_IN GOLD_OUT GATE_OUT [KEPT]

Yosys's expose -evert-dff has turned each register NAME of the two
RTLIL modules into an input NAME$q and outputs NAME$d and NAME$c (its
state, next state and clock). A register stays cut only where both
sides have it with the same width and the file KEPT does not list it.
Every other one is put back as a flip-flop, with its initial value, so
that both modules end with the same ports.
"""

import re
import sys

PORT = re.compile(r'^(\s*wire\s+(?:width (\d+)\s+)?(?:offset \d+\s+)?)(input|output)\s+\d+\s+(\S+)\s*$')
SUFFIXES = ('$q', '$d', '$c')


def registers(lines):
    found = {}
    for line in lines:
        match = PORT.match(line)
        if match and match.group(3) == 'input' and match.group(4).endswith('$q'):
            found[match.group(4)[:-2]] = int(match.group(2) or 1)
    return found


def restore(lines, names):
    output = []
    flops = []
    for line in lines:
        match = PORT.match(line)
        if match and match.group(4)[-2:] in SUFFIXES and match.group(4)[:-2] in names:
            output.append(match.group(1) + match.group(4))
            if match.group(4).endswith('$q'):
                flops.append((match.group(4)[:-2], int(match.group(2) or 1)))
            continue
        if line == 'end':
            for number, (name, width) in enumerate(flops):
                output += [f'  cell $dff $restored${number}',
                           f'    parameter \\WIDTH {width}',
                           "    parameter \\CLK_POLARITY 1'1",
                           f'    connect \\D {name}$d',
                           f'    connect \\Q {name}$q',
                           f'    connect \\CLK {name}$c',
                           '  end']
            flops = []
        output.append(line)
    return output


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    gold_in, gate_in, gold_out, gate_out = sys.argv[1:5]
    kept = set(open(sys.argv[5]).read().split()) if len(sys.argv) == 6 else set()
    gold = open(gold_in).read().split('\n')
    gate = open(gate_in).read().split('\n')
    gold_registers = registers(gold)
    gate_registers = registers(gate)
    cut = {name for name, width in gold_registers.items()
           if gate_registers.get(name) == width and name.lstrip('\\') not in kept}
    gold = restore(gold, set(gold_registers) - cut)
    gate = restore(gate, set(gate_registers) - cut)
    open(gold_out, 'w').write('\n'.join(gold))
    open(gate_out, 'w').write('\n'.join(gate))
    print(f'pair_registers: {len(cut)} registers cut, {len(gold_registers) - len(cut)} '
          f'kept in the RTL and {len(gate_registers) - len(cut)} in the netlist')


if __name__ == '__main__':
    main()
