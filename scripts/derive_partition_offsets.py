#!/usr/bin/env python3
"""Partition clock offsets for the top, from a port-register skew report and
a flat hold report of the layout built with the current offsets.

usage: scripts/derive_partition_offsets.py PORT_SKEW INTERFACES_FAST

PORT_SKEW is the port_skew.txt of scripts/port_skew.sh, INTERFACES_FAST the
interfaces.txt of the fast func run of scripts/flat_timing.sh. The offsets
are sums of the slow corner's late and the fast corner's early arrival, as
flow/partition_clocks.tcl takes them.
"""
import sys

# offsets of the layout that the reports were made on
CURRENT = {'u_slice0': -75, 'u_slice1': -75, 'u_slice2': 0, 'u_slice3': 0, 'u_tracker': -45}
# registers of each level, which weight the mean arrival that the input budgets count from
REGISTERS = {'u_slice0': 7991, 'u_slice1': 7991, 'u_slice2': 7991, 'u_slice3': 7991,
             'u_tracker': 5736, 'top': 751}
# share of an offset that lands on each corner's arrival: slices 0 and 1 (-75)
# stood 55.7 ps before slices 2 and 3 (0) at SS in P191
SLOW_SHARE = 0.742
FAST_SHARE = 1 - SLOW_SHARE
BOUND = 60.0
PARTITIONS = list(CURRENT)
SLICES = PARTITIONS[:4]
FEEDTHROUGH_SOURCE = {'u_slice0': 'u_slice2', 'u_slice1': 'u_slice3',
                      'u_slice2': 'u_slice0', 'u_slice3': 'u_slice1'}


def number(text):
    return None if text in ('-', 'none') else float(text)


def read_interfaces(skew_path):
    interfaces = []
    for line in open(skew_path):
        fields = line.split()
        if not fields or not fields[0].startswith('u_') or fields[-1] not in ('pass', 'FAIL'):
            continue
        instance, name = fields[0], fields[1]

        # a scan interface spreads beyond the bound inside each slice alone
        if name == 'scan':
            continue
        if name == 'update_port':
            outside = 'slices' if instance == 'u_tracker' else 'u_tracker'
        elif name == 'feedthrough':
            outside = FEEDTHROUGH_SOURCE[instance]
        else:
            outside = 'top'
        inside = (number(fields[3]), number(fields[4]))
        other = (number(fields[6]), number(fields[7]))
        interfaces.append((instance, name, inside, other, outside))
    return interfaces


def read_hold(fast_path):
    hold = {}
    for line in open(fast_path):
        fields = line.split()
        if fields and fields[0].startswith('u_'):
            hold[(fields[0], fields[1])] = number(fields[-2])
    return hold


def margins(offsets, interfaces, hold):
    slow = {part: SLOW_SHARE * (offsets[part] - CURRENT[part]) for part in PARTITIONS}
    slow['top'] = 0.0
    fast = {part: FAST_SHARE * (offsets[part] - CURRENT[part]) for part in PARTITIONS}
    mean_fast = sum(REGISTERS[part] * fast[part] for part in PARTITIONS) / sum(REGISTERS.values())
    result = []

    # registers at both ends of an interface within the bound, at SS
    for instance, name, inside, other, outside in interfaces:
        low, high = [], []
        if inside[0] is not None:
            low.append(inside[0] + slow[instance])
            high.append(inside[1] + slow[instance])
        if other[0] is not None:
            if outside == 'slices':
                low.append(other[0] + min(slow[part] for part in SLICES))
                high.append(other[1] + max(slow[part] for part in SLICES))
            else:
                low.append(other[0] + slow[outside])
                high.append(other[1] + slow[outside])
        if len(low) == 2:
            result.append((BOUND - (max(high) - min(low)), f'skew {instance} {name}'))

    # hold of the abutted inputs at FF, whose budgets count from the mean arrival
    for part in SLICES:
        result.append((hold[(part, 'store_port')] + mean_fast - fast[part], f'hold {part} store_port'))
    result.append((hold[('u_tracker', 'acknowledgment_ports')] + mean_fast - fast['u_tracker'],
                   'hold u_tracker acknowledgment_ports'))
    return sorted(result)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    interfaces = read_interfaces(sys.argv[1])
    hold = read_hold(sys.argv[2])
    if not interfaces or not hold:
        sys.exit('no interfaces or no hold figures read')

    # slices 0 and 1 share a side of the tracker, as slices 2 and 3 do
    steps = range(-150, 25, 5)
    best = None
    for first_pair in steps:
        for second_pair in steps:
            for tracker in steps:
                offsets = {'u_slice0': first_pair, 'u_slice1': first_pair, 'u_slice2': second_pair,
                           'u_slice3': second_pair, 'u_tracker': tracker}
                result = margins(offsets, interfaces, hold)
                if best is None or result[0][0] > best[1][0][0]:
                    best = (offsets, result)

    for label, offsets, result in (('current', CURRENT, margins(CURRENT, interfaces, hold)),
                                   ('derived', *best)):
        print(f'{label}: ' + ' '.join(f'{part} {offsets[part]}' for part in PARTITIONS))
        for margin, item in result[:6]:
            print(f'  {margin:7.1f} ps  {item}')


if __name__ == '__main__':
    main()
