#!/usr/bin/env python3
"""Nets rerouted and wire added by the B1 change, from two final DEFs."""

import argparse
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def read_nets(path):
    """Routed length in um of every signal net, and the DEF units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    section = re.search(r'\nNETS \d+ ;\n(.*?)\nEND NETS', text, re.S)
    if not units or not section:
        raise ValueError('%s has no UNITS or no complete NETS section' % path)
    scale = float(units.group(1))
    nets = {}
    for entry in section.group(1).split(';'):
        entry = entry.strip()
        if not entry.startswith('- '):
            continue
        name = entry[2:].split(None, 1)[0]
        length = 0
        wiring = []
        for statement in re.split(r'\+ ROUTED|\bNEW\b', entry)[1:]:
            statement = statement.split('+', 1)[0]
            x = y = None
            for px, py in POINT.findall(statement):
                nx = x if px == '*' else int(px)
                ny = y if py == '*' else int(py)
                if x is not None:
                    length += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
            wiring.append(' '.join(statement.split()))
        nets[name] = (length / scale, tuple(sorted(wiring)))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before')
    parser.add_argument('after')
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print('b1_wires: FAIL, %s' % error)
        return 1

    # Compare net by net
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, (0.0, ()))
        new = after.get(name, (0.0, ()))
        if old[1] != new[1]:
            changed.append((name, old[0], new[0]))
    added = sum(new - old for _, old, new in changed)
    print('b1_wires: %d nets before, %d after' % (len(before), len(after)))
    for name, old, new in changed:
        print('  %-40s %10.1f um -> %10.1f um' % (name, old, new))
    print('b1_wires: %d nets rerouted, %+.1f um of wire' % (len(changed), added))
    return 0


if __name__ == '__main__':
    sys.exit(main())
