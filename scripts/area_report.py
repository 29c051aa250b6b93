#!/usr/bin/env python3
"""Logic cells per instance from a hierarchical Yosys stat report.

A CCU2C and a TRELLIS_DPR16X4 each take two LUT positions of a slice, so
cells = LUT4 + 2 * CCU2C + 2 * TRELLIS_DPR16X4. Each instance is given alone,
without the cells of the instances below it.
"""
import re
import sys

KINDS = ('LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'TRELLIS_FF', 'DP16KD')


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: area_report.py STAT_TXT')
    text = open(sys.argv[1]).read()
    parts = re.split(r'\n=== (.*?) ===\n', text)
    if len(parts) < 3:
        sys.exit('area_report.py: no module sections in ' + sys.argv[1])
    rows = []
    total = None
    for name, body in zip(parts[1::2], parts[2::2]):
        counts = {}
        for kind in KINDS:
            found = re.search(r'^\s*(\d+)\s+' + kind + r'\s*$', body, re.M)
            counts[kind] = int(found.group(1)) if found else 0
        cells = counts['LUT4'] + 2 * counts['CCU2C'] + 2 * counts['TRELLIS_DPR16X4']
        label = name.split('$', 1)[-1] if '$' in name else name
        if name == 'design hierarchy':
            total = (cells, counts)
        else:
            rows.append((cells, label, counts))
    if total is None:
        sys.exit('area_report.py: no design hierarchy section in ' + sys.argv[1])
    rows.sort(key=lambda row: -row[0])
    print('%7s %7s %6s %5s %6s %4s  %s' % ('cells', 'LUT4', 'CCU2C', 'DPR', 'FF', 'DP16', 'instance'))
    for cells, label, counts in rows + [(total[0], 'total', total[1])]:
        print('%7d %7d %6d %5d %6d %4d  %s' % (cells, counts['LUT4'], counts['CCU2C'],
              counts['TRELLIS_DPR16X4'], counts['TRELLIS_FF'], counts['DP16KD'], label))


if __name__ == '__main__':
    main()
