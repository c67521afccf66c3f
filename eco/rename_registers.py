#!/usr/bin/env python3
"""Give the spare registers of an ECO netlist the instance names of their RTL registers in a reference netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('table', help='lines of RTL register and spare instance, tab separated')
    parser.add_argument('reference', help='a synthesized netlist of the same RTL, for the full instance names')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    reference = open(args.reference).read()
    text = open(args.netlist).read()
    for line in open(args.table):
        if not line.strip():
            continue
        rtl_name, spare = line.split()
        names = set(re.findall(r'\\(' + re.escape(rtl_name) + r'\$\w+)\s', reference))
        if len(names) != 1:
            sys.exit(f'rename: {len(names)} instances of {rtl_name} in {args.reference}')
        full_name = names.pop()
        text, count = re.subn(r'(\s)' + re.escape(spare) + r'(\s+\()', r'\1\\' + full_name.replace('\\', r'\\') + r' \2',
                              text)
        if count != 1:
            sys.exit(f'rename: {count} instances of {spare} in {args.netlist}')
        print(f'rename: {spare} is {full_name}')
    open(args.output, 'w').write(text)


if __name__ == '__main__':
    main()
