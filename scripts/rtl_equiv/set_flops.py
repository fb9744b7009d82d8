#!/usr/bin/env python3
# ------------------------------------------------------------------
# set_flops.py
# Preset registers of a netlist given their true polarity
# ------------------------------------------------------------------
"""Usage: set_flops.py NETLIST OUTPUT

The kit's flip-flops have a reset but no set, so synthesis keeps a
register that presets to one inverted, in a flop named NAME$_DFF_PN1_
(or $_DFFE_PN1P_ and the like) whose output net has no name. This copy
of the netlist replaces each such flop by equiv_preset_dff of
udp_models.v, which stores the true value and presets to one, with an
inverter at its input and one at its output. The flop's output net
gets the register's name, so that the register pairs with the RTL's
by name. The logic is unchanged.
"""

import re
import sys

DECLARED = re.compile(r'^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;')
FLOP = re.compile(r'^(\s*)(sg13g2_\w*df\w*)\s+\\(\S+)\$_(DFFE?)_([NP]+1[NP]*)_\s*\($')
PIN = re.compile(r'^\s*\.(\w+)\((.*)\)\s*,?\s*$')


def escaped(name):
    return f'\\{name} '


def terminated(net):
    # An escaped name keeps the space that ends it, which a gated clock
    # such as \word_clk[0] needs inside the pin's parentheses
    return f'{net} ' if net.startswith('\\') else net


def rename(lines, old, new):
    # An escaped name ends at white space, so the pattern with its
    # terminator matches whole names only
    token = re.compile(r'(?<=[\s(,{])' + re.escape(old) + r'(?=\s)')
    return [token.sub(lambda found: new, line) for line in lines]


def convert(module):
    declared = {}
    for line in module:
        found = DECLARED.match(line)
        if found:
            declared[found.group(1).lstrip('\\')] = found.group(1).startswith('\\')

    # A net that already has a register's name moves aside for the flop
    for line in list(module):
        match = FLOP.match(line)
        if match and declared.get(match.group(3)):
            module = rename(module, f'\\{match.group(3)}', f'\\{match.group(3)}$named')
            del declared[match.group(3)]
    output = []
    added = []
    count = 0
    index = 0
    while index < len(module):
        line = module[index]
        match = FLOP.match(line)
        if not match:
            output.append(line)
            index += 1
            continue
        indent, cell, name = match.group(1), match.group(2), match.group(3)
        pins = {}
        index += 1
        while not module[index].strip().startswith(');'):
            pin = PIN.match(module[index])
            if not pin:
                sys.exit(f'set_flops: cannot read a pin of {name}: {module[index].strip()}')
            pins[pin.group(1)] = terminated(pin.group(2).strip())
            index += 1
        index += 1
        if set(pins) - {'CLK', 'D', 'RESET_B', 'Q', 'Q_N'} or not {'CLK', 'D', 'RESET_B'} <= set(pins):
            sys.exit(f'set_flops: {cell} {name} has unexpected pins {sorted(pins)}')

        # A port of the register's name keeps it, and the flop is then
        # paired by the sequential sweep
        stored = f'{name}$true' if name in declared else name
        true = escaped(stored)
        following = escaped(f'{stored}$next')
        output.append(f'{indent}equiv_preset_dff \\{name}$_{match.group(4)}_{match.group(5)}_  '
                      f'(.CLK({pins["CLK"]}), .D({following}), .RESET_B({pins["RESET_B"]}), .Q({true}));')
        added += [f'  wire {true};',
                  f'  wire {following};',
                  f'  sg13g2_inv_1 \\{stored}$input  (.A({pins["D"]}), .Y({following}));']
        if 'Q' in pins:
            added.append(f'  sg13g2_inv_1 \\{stored}$output  (.A({true}), .Y({pins["Q"]}));')
        if 'Q_N' in pins:
            added.append(f'  sg13g2_buf_1 \\{stored}$inverse  (.A({true}), .X({pins["Q_N"]}));')
        count += 1
    end = len(output) - 1
    return output[:end] + added + output[end:], count


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    lines = open(source).read().split('\n')
    output = []
    count = 0
    index = 0
    while index < len(lines):
        if not lines[index].startswith('module '):
            output.append(lines[index])
            index += 1
            continue
        end = index
        while not lines[end].startswith('endmodule'):
            end += 1
        module, converted = convert(lines[index:end + 1])
        output.extend(module)
        count += converted
        index = end + 1
    open(target, 'w').write('\n'.join(output))
    print(f'set_flops: {count} preset registers given their true polarity')


if __name__ == '__main__':
    main()
