#!/usr/bin/env python3
# ------------------------------------------------------------------
# names.py
# Net names of RTL and netlist made to agree
# ------------------------------------------------------------------
"""Usage: names.py GOLD_IN GATE_IN GOLD_OUT GATE_OUT

A net of the elaborated RTL often has several names (a register and the
wires assigned from it), and yosys keeps one of them when it removes the
others. This hides, in each RTLIL file, the public names that the other
file does not have, so that the name kept on each side is one that both
sides share wherever there is one. Where a net has several shared names,
all but one, the same on both sides, are hidden as well.
"""

import re
import sys

NAME = re.compile(r'\\\S+')
WIRE = re.compile(r'^\s*wire\b.*\s(\\\S+)\s*$', re.M)
PORT = re.compile(r'^\s*wire\b.*\s(?:input|output|inout)\s+\d+\s+(\\\S+)\s*$', re.M)


def hide(text, keep):
    def replace(match):
        name = match.group(0)
        return name if name in keep else '$hidden$' + name[1:]
    body = []
    in_cell = False
    for line in text.split('\n'):
        words = line.split(None, 2)
        first = words[0] if words else ''
        if first == 'cell':
            in_cell = True
        elif first == 'end':
            in_cell = False
        if first == 'wire' or (first == 'connect' and not in_cell):
            line = NAME.sub(replace, line)
        elif first == 'connect' and len(words) == 3:
            # Cell pin: the pin name stays, the signal is renamed
            indent = line[:len(line) - len(line.lstrip())]
            line = f'{indent}connect {words[1]} {NAME.sub(replace, words[2])}'
        body.append(line)
    return '\n'.join(body)


def aliases(text):
    # Nets named twice by a module-level connect of two whole wires
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    in_cell = False
    for line in text.split('\n'):
        words = line.split()
        if not words:
            continue
        if words[0] == 'cell':
            in_cell = True
        elif words[0] == 'end':
            in_cell = False
        elif words[0] == 'connect' and not in_cell and len(words) == 3 \
                and all(word.startswith('\\') for word in words[1:]):
            parent[root(words[1])] = root(words[2])
    groups = {}
    for name in parent:
        groups.setdefault(root(name), set()).add(name)
    for name, group in groups.items():
        group.add(name)
    return list(groups.values())


def doubles(text, shared):
    # Of the shared names of one net, all but one are hidden, the same one
    # on both sides, so that the net keeps the same name on both
    ports = set(PORT.findall(text))
    hidden = set()
    for group in aliases(text):
        names = sorted(name for name in group if name in shared)
        if len(names) > 1:
            kept = min(names, key=lambda name: (name not in ports, name.count('.'), len(name), name))
            hidden |= {name for name in names if name != kept and name not in ports}
    return hidden


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    gold_in, gate_in, gold_out, gate_out = sys.argv[1:]
    gold = open(gold_in).read()
    gate = open(gate_in).read()
    gold_names = set(WIRE.findall(gold))
    gate_names = set(WIRE.findall(gate))
    shared = gold_names & gate_names
    open(gold_out, 'w').write(hide(gold, shared - doubles(gold, shared)))
    open(gate_out, 'w').write(hide(gate, shared - doubles(gate, shared)))
    print(f'names: {len(gold_names & gate_names)} net names shared, '
          f'{len(gold_names - gate_names)} hidden in the RTL, '
          f'{len(gate_names - gold_names)} hidden in the netlist')


if __name__ == '__main__':
    main()
