#!/usr/bin/env python3
"""Sums the sign-off's per-instance power (power/instances.tsv of a signoff
run) by the groups that tests/power/power_groups.tcl wrote for the same
database, and prints two runs side by side.

usage: power_groups.py NAME:GROUPS:INSTANCES_TSV [NAME:GROUPS:INSTANCES_TSV]

An instance of the power table that has no group, or a group file line that
names no instance of the table, is an error, so that two files of different
databases are never summed together."""
import sys
from collections import defaultdict


def load(spec):
    name, groups_file, tsv = spec.split(':')
    groups = {}
    with open(groups_file) as f:
        for line in f:
            inst, group = line.split()
            # the database escapes bus brackets, the power table does not
            groups[inst.replace('\\', '')] = group
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    seen = set()
    with open(tsv) as f:
        header = f.readline().split('\t')
        if header[:2] != ['instance', 'cell']:
            sys.exit(f'{tsv}: not a power table (header {header[:2]})')
        for line in f:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit(f'{tsv}: unparsed line: {line.strip()}')
            inst = fields[0]
            if inst not in groups:
                sys.exit(f'{tsv}: instance {inst} has no group in {groups_file}')
            seen.add(inst)
            row = sums[groups[inst]]
            row[0] += 1
            for k in range(4):
                row[k + 1] += float(fields[k + 2]) * 1e3
    # physical cells draw no power and may be left out of the table
    missing = [i for i, g in groups.items() if i not in seen and g != 'physical']
    if missing:
        sys.exit(f'{groups_file}: {len(missing)} instances not in {tsv}, e.g. {missing[0]}')
    return name, sums


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = [load(spec) for spec in sys.argv[1:]]
    groups = sorted({g for _, s in runs for g in s})
    head = f'{"group":12s}' + ''.join(f'{n + " cells":>14s}{n + " mW":>12s}{"leak uW":>9s}' for n, _ in runs)
    print(head)
    totals = [[0, 0.0, 0.0] for _ in runs]
    for g in groups + ['total']:
        line = f'{g:12s}'
        for i, (_, s) in enumerate(runs):
            if g == 'total':
                c, p, lk = totals[i]
            else:
                c, p, lk = s[g][0], s[g][4], s[g][3]
                totals[i][0] += c
                totals[i][1] += p
                totals[i][2] += lk
            line += f'{c:14d}{p:12.3f}{lk * 1e3:9.1f}'
        print(line)


if __name__ == '__main__':
    main()
