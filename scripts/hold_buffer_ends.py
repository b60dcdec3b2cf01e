#!/usr/bin/env python3
"""Count a routed netlist's hold buffers by the pins that their chains feed."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_\[\]\.$]+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)')
NET = re.compile(r'\\\S+\s|[^{},\s]+')
OUTPUTS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN'}


def read_netlist(path):
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(open(path).read()):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                continue
            for bit in NET.findall(net) if net.startswith('{') else [net]:
                loads[bit.strip()].append((name, pin))
    return cells, loads


def chain_ends(name, cells, loads, prefix, depth=0):
    if depth > 100:
        raise RuntimeError(f'hold buffer chain through {name} has no end')
    ends = []
    for load, pin in loads.get(cells[name][1].get('Y'), []):
        if load.startswith(prefix):
            ends += chain_ends(load, cells, loads, prefix, depth + 1)
        else:
            ends.append(pin)
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--prefix', default='hold', help='instance name prefix of the hold buffers')
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    counts = collections.Counter()
    for name in cells:
        if not name.startswith(args.prefix):
            continue
        pins = set(chain_ends(name, cells, loads, args.prefix))
        if not pins:
            kind = 'no load'
        elif pins == {'SI'}:
            kind = 'scan inputs'
        elif pins == {'D'}:
            kind = 'flop data inputs'
        elif 'SI' in pins:
            kind = 'scan inputs and others'
        elif all(pin.endswith('_in') for pin in pins):
            kind = 'SRAM inputs'
        else:
            kind = 'logic inputs'
        counts[kind] += 1
    if not counts:
        sys.exit(f'{args.netlist}: no instance named {args.prefix}*')
    for kind, count in counts.most_common():
        print(f'{kind:24s} {count:6d}')
    print(f'{"total":24s} {sum(counts.values()):6d}')


if __name__ == '__main__':
    main()
