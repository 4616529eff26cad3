#!/usr/bin/env python3
"""Compare the total capacitance of each net in two extractions of one layout.

Reads the *D_NET lines of two SPEF files, maps their names through each file's name map, and prints, over the
nets that both extract at or above a least total capacitance, the median and mean of the ratio of the second to
the first and the sum of each. A file with no nets, no common net, or a *D_NET line that cannot be read is an
error, not a comparison.
"""

import argparse
import re
import statistics
import sys


def read_caps(path):
    names = {}
    caps = {}
    in_map = False
    unit = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('*C_UNIT'):
                fields = line.split()
                scale = {'PF': 1e3, 'FF': 1.0}.get(fields[2].upper()) if len(fields) == 3 else None
                if scale is None:
                    sys.exit(f'{path}:{number}: cannot read the capacitance unit: {line.strip()}')
                unit = float(fields[1]) * scale
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and re.match(r'\*\d+\s', line):
                key, name = line.split()[:2]
                names[key] = name
            elif line.startswith('*D_NET'):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f'{path}:{number}: cannot read the net line: {line.strip()}')
                if unit is None:
                    sys.exit(f'{path}:{number}: a net comes before the capacitance unit')
                try:
                    caps[names.get(fields[1], fields[1])] = float(fields[2]) * unit
                except ValueError:
                    sys.exit(f'{path}:{number}: cannot read the net capacitance: {line.strip()}')
            elif in_map and line.startswith('*') and not line.startswith('*NAME_MAP'):
                in_map = False
    if not caps:
        sys.exit(f'{path}: no net found')
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('first', help='SPEF file taken as the base of the ratio')
    parser.add_argument('second', help='SPEF file of the same layout')
    parser.add_argument('--least-ff', type=float, default=0.5, help='least total capacitance of a compared net, fF')
    parser.add_argument('--label', default='', help='name printed at the start of the line')
    args = parser.parse_args()

    first = read_caps(args.first)
    second = read_caps(args.second)
    common = sorted(n for n in first if n in second and first[n] >= args.least_ff and second[n] > 0)
    if not common:
        sys.exit(f'no net of at least {args.least_ff} fF is in both files')
    ratios = [second[n] / first[n] for n in common]
    print(f'{args.label}nets {len(first)} and {len(second)}, compared {len(common)} of at least {args.least_ff} fF: '
          f'ratio median {statistics.median(ratios):.3f} mean {statistics.mean(ratios):.3f}, '
          f'sum {sum(first[n] for n in common):.1f} fF and {sum(second[n] for n in common):.1f} fF')


if __name__ == '__main__':
    main()
