#!/usr/bin/env python3
import argparse
import re
import sys


def instances(text):
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(3)))
        yield match, match.group(1), match.group(2).lstrip('\\').strip(), \
            {pin: net.strip().lstrip('\\') for pin, net in pins.items()}


# Net behind a chain of buffers and inverter pairs
def root(net, drivers, depth=0):
    inverted = False
    while net in drivers and depth < 64:
        master, pins = drivers[net]
        if master.startswith(('BUF', 'HB')):
            net = pins['A']
        elif master.startswith(('INV', 'CKINV')):
            net = pins['A']
            inverted = not inverted
        else:
            break
        depth += 1
    return net, inverted


def main():
    parser = argparse.ArgumentParser(description='Fold the clock tree copies of each clock gate into the gate.')
    parser.add_argument('netlist')
    parser.add_argument('out')
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = {}
    drivers = {}
    for match, master, name, pins in instances(text):
        cells[name] = (match, master, pins)
        for pin in ('Y', 'GCLK'):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)

    # CHECK
    # A copy stands for its gate only where its enable, test enable and clock
    # come from the same nets through buffers, and inverters in pairs.
    copies = {}
    faults = []
    for name, (match, master, pins) in cells.items():
        original = re.sub(r'_copy\d+$', '', name)
        if not master.startswith('ICG') or original == name:
            continue
        if original not in cells:
            faults.append(f'{name} has no gate {original}')
            continue
        gate_pins = cells[original][2]
        for pin in ('ENA', 'SE', 'CLK'):
            if root(pins[pin], drivers) != root(gate_pins[pin], drivers):
                faults.append(f'{name} takes {pin} from {root(pins[pin], drivers)}, '
                              f'its gate from {root(gate_pins[pin], drivers)}')
        copies[pins['GCLK']] = gate_pins['GCLK']
    if faults:
        for fault in faults:
            print(f'merge_gate_copies: {fault}')
        return 1

    # FOLD
    # The copies go, and their loads take the gate's own gated clock.
    pieces = []
    position = 0
    for name, (match, master, pins) in cells.items():
        if pins.get('GCLK') in copies:
            pieces.append(text[position:match.start()])
            position = match.end()
    pieces.append(text[position:])
    text = ''.join(pieces)
    for copy, gate in copies.items():
        pattern = r'\(\s*' + re.escape(('\\' + copy + ' ') if not re.fullmatch(r'\w+', copy) else copy) + r'\s*\)'
        gate_net = ('\\' + gate + ' ') if not re.fullmatch(r'\w+', gate) else gate
        text = re.sub(pattern, lambda _: f'({gate_net})', text)
    open(arguments.out, 'w').write(text)
    print(f'merge_gate_copies: {len(copies)} copies folded into their gates')
    return 0


if __name__ == '__main__':
    sys.exit(main())
