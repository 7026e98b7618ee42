#!/usr/bin/env python3
"""Copies of a stitched netlist with one scan fault, for showing the scan check fail."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import scan_shift  # noqa: E402


def instance_span(text, name):
    escaped = re.escape(name)
    match = re.search(rf'^ \S+ \\?{escaped} +\(.*?\);', text, re.M | re.S)
    if not match:
        sys.exit(f'no instance {name}')
    return match.start(), match.end()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block = re.sub(rf'\.{pin}\([^)]*\)', f'.{pin}({net})', text[start:end])
    return text[:start] + block + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(rf'\.{pin}\(([^)]*)\)', text[start:end]).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--partition', action='append', default=[], help='netlists of the partitions')
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--position', type=int, default=300, help='flops from the chain input')
    parser.add_argument('--fault', choices=('swap', 'shift-enable'), required=True)
    parser.add_argument('-o', '--out', required=True)
    args = parser.parse_args()

    modules = scan_shift.parse_netlist([args.netlist] + args.partition)
    chain = next(c for c in scan_shift.chains(modules, args.top) if c['index'] == args.chain)
    order = list(reversed(chain['flops']))
    with open(args.netlist) as source:
        text = source.read()
    first = order[args.position]
    if args.fault == 'swap':
        # The two flops' scan inputs trade places, which takes the first off the chain
        second = order[args.position + 1]
        first_in, second_in = pin_net(text, first, 'SI'), pin_net(text, second, 'SI')
        text = set_pin(text, first, 'SI', second_in)
        text = set_pin(text, second, 'SI', first_in)
        print(f'chain {args.chain}: scan inputs of {first} and {second} swapped')
    else:
        text = set_pin(text, first, 'SE', "1'b0")
        print(f'chain {args.chain}: shift enable of {first} tied low')
    with open(args.out, 'w') as out:
        out.write(text)


if __name__ == '__main__':
    main()
