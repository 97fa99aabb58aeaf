#!/usr/bin/env python3
"""spef_apart.py : pins of named nets that a SPEF leaves apart from the driver

Usage: spef_apart.py NETS SPEF

NETS lists net names, one a line; each must have a *D_NET in SPEF. For each,
the *RES section's resistors are joined by union-find, and every *CONN pin
that does not reach the net's output pin is listed. Prints the count of nets
and of pins apart; exits 0 only when no pin is apart and every named net was
found with one driver.
"""
import re
import sys


def main():
    names = [line.strip() for line in open(sys.argv[1]) if line.strip()]
    if not names:
        print('spef_apart: FAIL no net names in', sys.argv[1])
        return 1
    text = open(sys.argv[2]).read()
    start = text.find('*D_NET')
    if start < 0:
        print('spef_apart: FAIL no *D_NET in', sys.argv[2])
        return 1
    index = {}
    for number, name in re.findall(r'^\*(\d+) (\S+)$', text[:start], re.M):
        index[name.replace('\\', '')] = number
    number_name = {v: k for k, v in index.items()}
    blocks = {}
    for match in re.finditer(r'^\*D_NET \*(\d+) .*?^\*END$', text, re.S | re.M):
        blocks[match.group(1)] = match.group(0)
    failed = 0
    apart = 0
    for name in names:
        number = index.get(name)
        if number is None or number not in blocks:
            print('spef_apart: FAIL %s has no *D_NET' % name)
            failed += 1
            continue
        block = blocks[number]
        if '*RES' not in block or '*CONN' not in block:
            print('spef_apart: FAIL %s has no *CONN or *RES section' % name)
            failed += 1
            continue
        conn = re.findall(r'^\*I \*(\S+) ([IOB])', block, re.M)
        drivers = ['*' + pin for pin, direction in conn if direction == 'O']
        if len(drivers) != 1:
            print('spef_apart: FAIL %s has %d output pins' % (name, len(drivers)))
            failed += 1
            continue
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        resistors = block[block.index('*RES'):]
        for a, b in re.findall(r'^\d+ (\S+) (\S+) \S+', resistors, re.M):
            parent[find(a)] = find(b)
        root = find(drivers[0])
        for pin, _ in conn:
            if find('*' + pin) != root:
                instance, terminal = pin.split(':')
                print('spef_apart: %s pin %s/%s apart' % (
                    name, number_name.get(instance, instance), terminal))
                apart += 1
    print('spef_apart: %d nets, %d pins apart, %d nets unreadable' % (len(names), apart, failed))
    return 0 if apart == 0 and failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
