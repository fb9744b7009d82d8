#!/usr/bin/env python3
# ------------------------------------------------------------------
# miter_module.py
# Miter of gold and gate with the RTL's X as don't care
# ------------------------------------------------------------------
"""Usage: miter_module.py GATE_RTLIL MITER_VERILOG

Writes a module miter that drives modules gold and gate from the same
inputs. The ports of gate are read from GATE_RTLIL, and gold is
expected after yosys's xprop -split-outputs, with each output NAME
split into NAME_d (value) and NAME_x (bits that the RTL leaves X). For
each output NAME the miter has gold_NAME, which takes the netlist's
value where the RTL's is X, gate_NAME, and cmp_NAME, which is one when
the two agree.
"""

import re
import sys

PORT = re.compile(r'^\s*wire\s+(?:width (\d+)\s+)?(?:offset \d+\s+)?(input|output)\s+\d+\s+\\(\S+)\s*$')


def escaped(name):
    return f'\\{name} '


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    gate, target = sys.argv[1:]
    ports = []
    in_gate = False
    for line in open(gate):
        words = line.split()
        if words[:2] == ['module', '\\gate']:
            in_gate = True
        elif line.rstrip() == 'end' and in_gate:
            break
        match = PORT.match(line)
        if in_gate and match:
            ports.append((match.group(2), match.group(3), int(match.group(1) or 1)))
    if not ports:
        sys.exit(f'miter_module: no ports of module gate in {gate}')

    def vector(width):
        return f'[{width - 1}:0] ' if width > 1 else ''

    names = []
    body = []
    gold_pins = []
    gate_pins = []
    for direction, name, width in ports:
        if direction == 'input':
            names.append(escaped(name))
            body.append(f'  input {vector(width)}{escaped(name)};')
            gold_pins.append(f'.{escaped(name)}({escaped(name)})')
            gate_pins.append(f'.{escaped(name)}({escaped(name)})')
            continue
        value, unknown = escaped(f'gold_d_{name}'), escaped(f'gold_x_{name}')
        gold, gate_out, compare = escaped(f'gold_{name}'), escaped(f'gate_{name}'), escaped(f'cmp_{name}')
        names += [gold, gate_out, compare]
        body += [f'  output {vector(width)}{gold};',
                 f'  output {vector(width)}{gate_out};',
                 f'  output {compare};',
                 f'  wire {vector(width)}{value};',
                 f'  wire {vector(width)}{unknown};',
                 f'  assign {gold} = ({value} & ~{unknown}) | ({gate_out} & {unknown});',
                 f'  assign {compare} = &({gold} ~^ {gate_out});']
        gold_pins += [f'.{escaped(name + "_d")}({value})', f'.{escaped(name + "_x")}({unknown})']
        gate_pins.append(f'.{escaped(name)}({gate_out})')
    text = ['module miter (', '  ' + ',\n  '.join(names), ');']
    text += body
    text.append('  gold gold (' + ', '.join(gold_pins) + ');')
    text.append('  gate gate (' + ', '.join(gate_pins) + ');')
    text.append('endmodule')
    open(target, 'w').write('\n'.join(text) + '\n')


if __name__ == '__main__':
    main()
