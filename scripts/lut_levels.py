#!/usr/bin/env python3
"""Most LUT levels between registers in a synthesized ECP5 netlist.

usage: lut_levels.py NETLIST_JSON TOP SOURCE_REGEX SINK_REGEX

Counts LUT4 and distributed RAM reads on every path that starts at a
flip-flop output whose net name matches SOURCE_REGEX and ends at a data,
enable or reset input of a flip-flop whose output net matches SINK_REGEX.
Carry cells add no level. Prints the five deepest endpoints.
"""
import json
import re
import sys

WEIGHT = {'LUT4': 1, 'CCU2C': 0, 'TRELLIS_DPR16X4': 1}
OUTPUTS = {'LUT4': ['Z'], 'CCU2C': ['S0', 'S1', 'COUT'], 'TRELLIS_DPR16X4': ['DO']}
INPUTS = {'LUT4': ['A', 'B', 'C', 'D'], 'CCU2C': ['A0', 'A1', 'B0', 'B1', 'C0', 'C1', 'D0', 'D1', 'CIN'],
          'TRELLIS_DPR16X4': ['RAD']}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[2])
    netlist, top, source, sink = sys.argv[1:]
    module = json.load(open(netlist))['modules'][top]
    driver = {}
    for cell in module['cells'].values():
        for port in OUTPUTS.get(cell['type'], []):
            for bit in cell['connections'].get(port, []):
                driver[bit] = cell
    sources = set()
    names = {}
    for name, net in module['netnames'].items():
        bits = [bit for bit in net['bits'] if isinstance(bit, int)]
        if re.fullmatch(source, name):
            sources.update(bits)
        if not name.startswith('$'):
            for bit in bits:
                names.setdefault(bit, name)
    if not sources:
        sys.exit('lut_levels.py: no net matches ' + source)

    sys.setrecursionlimit(200000)
    memo = {}

    def level(bit):
        if bit not in memo:
            memo[bit] = -1
            best = 0 if bit in sources else -1
            cell = driver.get(bit)
            if cell is not None:
                for port in INPUTS[cell['type']]:
                    for pin in cell['connections'].get(port, []):
                        if isinstance(pin, int) and level(pin) >= 0:
                            best = max(best, level(pin) + WEIGHT[cell['type']])
            memo[bit] = best
        return memo[bit]

    ends = []
    for cell in module['cells'].values():
        if cell['type'] != 'TRELLIS_FF':
            continue
        name = names.get(cell['connections']['Q'][0], '')
        if not re.fullmatch(sink, name):
            continue
        for port in ('DI', 'CE', 'LSR'):
            for bit in cell['connections'].get(port, []):
                if isinstance(bit, int) and level(bit) >= 0:
                    ends.append((level(bit), name, port))
    if not ends:
        sys.exit('lut_levels.py: no path from %s to %s' % (source, sink))
    for levels, name, port in sorted(ends, reverse=True)[:5]:
        print('%3d  %s.%s' % (levels, name, port))


if __name__ == '__main__':
    main()
