#!/usr/bin/env python3
"""Flow against sign-off slack, endpoint by endpoint: setup at SS and hold at FF in the functional mode."""

import argparse
import statistics
import sys


def flow_slacks(path):
    slacks = {'setup': {}, 'hold': {}}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 3 or fields[0] not in slacks:
            sys.exit(f'{path}:{number}: unparsed line')
        slacks[fields[0]][fields[1]] = float(fields[2])
    return slacks


def signoff_slacks(path, side):
    """Endpoint slacks in ps from the sign-off's timing table of one corner."""
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack':
            continue
        if len(fields) != 7:
            sys.exit(f'{path}:{number}: unparsed slack line')
        if fields[2].split()[-1] == side:
            slacks[fields[5]] = float(fields[4]) * 1000.0
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--flow', required=True, help='endpoint slacks written by scripts/endpoint_slacks.tcl')
    parser.add_argument('--signoff', required=True, help="the sign-off's output folder of one configuration")
    parser.add_argument('--worst', type=int, default=5, help='endpoints listed with the largest differences')
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    failed = False
    for side, corner in (('setup', 'SS'), ('hold', 'FF')):
        signoff = signoff_slacks(f'{args.signoff}/timing/func/{corner}/sta.tsv', side)
        common = sorted(set(flow[side]) & set(signoff))
        if not common:
            sys.exit(f'{side}: no endpoint in both')
        only_flow = len(flow[side]) - len(common)
        only_signoff = len(signoff) - len(common)
        gaps = [flow[side][end] - signoff[end] for end in common]
        worst_flow = min(flow[side].values())
        worst_signoff = min(signoff.values())
        print(f'{side} at {corner}: {len(common)} endpoints in both, {only_flow} in the flow alone, '
              f'{only_signoff} in the sign-off alone')
        print(f'  worst slack: flow {worst_flow:+.1f} ps, sign-off {worst_signoff:+.1f} ps')
        print(f'  flow minus sign-off: mean {statistics.mean(gaps):+.2f} ps, '
              f'from {min(gaps):+.2f} to {max(gaps):+.2f} ps')
        near = [end for end in common if signoff[end] < worst_signoff + 20.0]
        near_gaps = [flow[side][end] - signoff[end] for end in near]
        print(f'  within 20 ps of the worst: {len(near)} endpoints, flow minus sign-off '
              f'from {min(near_gaps):+.2f} to {max(near_gaps):+.2f} ps')
        for end in sorted(common, key=lambda end: -abs(flow[side][end] - signoff[end]))[:args.worst]:
            print(f'  {end}: flow {flow[side][end]:+.1f}, sign-off {signoff[end]:+.1f} ps')
        if only_flow or only_signoff:
            failed = True
    if failed:
        sys.exit('the two timers time different endpoints')


if __name__ == '__main__':
    main()
