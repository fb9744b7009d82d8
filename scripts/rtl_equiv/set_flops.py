#!/usr/bin/env python3
# ------------------------------------------------------------------
# set_flops.py
# Preset registers of a netlist given their true polarity
# ------------------------------------------------------------------
"""Usage: set_flops.py NETLIST OUTPUT

The kit's flip-flops have a reset but no set, so synthesis keeps a
register that presets to one inverted, in a flop named NAME$_DFF_PN1_
(or $_DFFE_PN1P_ and the like) whose output net has no name. This
copy of the netlist routes that output through two inverters and gives
the net between them the register's name, so that the register can be
paired with the RTL's by name. The logic is unchanged.
"""

import re
import sys

DECLARED = re.compile(r'^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?\\?(\S+)\s*;')
FLOP = re.compile(r'^(\s*)(sg13g2_\w*df\w*)\s+\\(\S+)\$_(DFFE?)_([NP]+1[NP]*)_\s*\($')
PIN_Q = re.compile(r'^(\s*\.Q\()\s*(\S+)\s*(\)\s*,?\s*)$')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    lines = open(source).read().split('\n')
    output = []
    added = []
    count = 0
    index = 0
    declared = set()
    while index < len(lines):
        line = lines[index]
        if line.startswith('module '):
            declared = set()
            end = index
            while not lines[end].startswith('endmodule'):
                found = DECLARED.match(lines[end])
                if found:
                    declared.add(found.group(1))
                end += 1
        if line.startswith('endmodule'):
            output.extend(added)
            added = []
        match = FLOP.match(line)

        # A register whose true value already has a net is left alone
        if match and match.group(3) in declared:
            match = None
        if not match:
            output.append(line)
            index += 1
            continue

        # Flop instance up to its closing parenthesis
        name = match.group(3)
        output.append(line)
        index += 1
        while not lines[index].strip().startswith(');'):
            pin = PIN_Q.match(lines[index])
            if pin:
                stored = f'\\{name}$stored '
                old = pin.group(2)
                output.append(f'{pin.group(1)}{stored}{pin.group(3)}')
                added += [f'  wire {stored};',
                          f'  wire \\{name} ;',
                          f'  sg13g2_inv_1 \\{name}$true  (.A({stored}), .Y(\\{name} ));',
                          f'  sg13g2_inv_1 \\{name}$back  (.A(\\{name} ), .Y({old}));']
                count += 1
            else:
                output.append(lines[index])
            index += 1
    open(target, 'w').write('\n'.join(output))
    print(f'set_flops: {count} preset registers given their true polarity')


if __name__ == '__main__':
    main()
