#!/usr/bin/env python3
"""Take the named nets' entries from a routed DEF into another DEF of the same design."""

import argparse
import re
import sys

NAME = re.compile(r'^\s*-\s+(\S+)')


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if re.match(r'^NETS\s+\d+\s*;', line):
            inside = True
            continue
        if line.startswith('END NETS'):
            return entries
        if not inside:
            continue
        if start is None and NAME.match(line):
            start = number
        if start is not None and line.rstrip().endswith(';'):
            entries[NAME.match(lines[start]).group(1)] = (start, number + 1)
            start = None
    raise ValueError('no END NETS')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('routed')
    parser.add_argument('nets')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    base = open(args.base).read().split('\n')
    routed = open(args.routed).read().split('\n')
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    names = [name.strip() for name in open(args.nets) if name.strip()]

    replacement = {}
    for name in names:
        escaped = re.sub(r'([\[\]])', r'\\\1', name) if name not in base_entries else name
        key = name if name in base_entries else escaped
        if key not in base_entries:
            sys.exit(f'splice: net {name} is not in {args.base}')
        if key not in routed_entries:
            sys.exit(f'splice: net {name} is not routed in {args.routed}')
        first, last = routed_entries[key]
        entry = routed[first:last]
        if not any('ROUTED' in line for line in entry):
            sys.exit(f'splice: net {name} has no wiring in {args.routed}')
        replacement[base_entries[key][0]] = (base_entries[key][1], entry)

    out = []
    number = 0
    while number < len(base):
        if number in replacement:
            end, entry = replacement[number]
            out.extend(entry)
            number = end
        else:
            out.append(base[number])
            number += 1
    open(args.output, 'w').write('\n'.join(out))
    print(f'splice: {len(replacement)} nets taken from {args.routed}')


if __name__ == '__main__':
    main()
