#!/usr/bin/env python3
"""Wire parasitics of the longest nets in each lane and in the hub, as placement and global routing estimate them
and as extraction gives them, with the ratio of each estimate to the extraction."""
import argparse
import re
import statistics
import sys


def read_spef(path, wanted=None):
    names = {}
    nets = {}
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith('*NAME_MAP'):
                break
        for line in lines:
            if line.startswith('*D_NET'):
                first = line
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith('*'):
                names[fields[0]] = fields[1]
        else:
            sys.exit(f'rc_compare: no nets in {path}')
        line = first
        while line:
            if not line.startswith('*D_NET'):
                line = next(lines, '')
                continue
            _, key, total = line.split()[:3]
            name = names.get(key, key).replace('\\', '')
            driver = None
            caps = {}
            resistors = []
            section = None
            for line in lines:
                if line.startswith('*END'):
                    break
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ('*CONN', '*CAP', '*RES'):
                    section = fields[0]
                    continue
                if section == '*CONN' and fields[0] in ('*I', '*P') and fields[2] in ('O', 'B') and driver is None:
                    driver = fields[1]
                elif section == '*CAP':
                    caps[fields[1]] = caps.get(fields[1], 0.0) + float(fields[-1])
                elif section == '*RES':
                    resistors.append((fields[1], fields[2], float(fields[3])))
            if wanted is None or name in wanted:
                nets[name] = {'total': float(total), 'driver': driver, 'caps': caps, 'resistors': resistors}
            line = next(lines, '')
    return nets


def elmore(net):
    """Largest Elmore delay in ps (ohm times pF) from the driver to any node, over a spanning tree of the resistor
    graph."""
    edges = {}
    for a, b, r in net['resistors']:
        edges.setdefault(a, []).append((b, r))
        edges.setdefault(b, []).append((a, r))
    root = net['driver']
    if root not in edges:
        return 0.0
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, r in edges[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = {node: net['caps'].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream[node]
    return max(delay.values()) if net['caps'] else 0.0


def total_resistance(net):
    return sum(r for _, _, r in net['resistors'])


def region(name):
    match = re.search(r'gen_lane\[(\d)\]', name)
    return f'lane {match.group(1)}' if match else 'hub and spine'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--placement', required=True, help='SPEF of the placement estimate')
    parser.add_argument('--global-route', required=True, help='SPEF of the global-route estimate')
    parser.add_argument('--extracted', required=True, help='SPEF of the extraction')
    parser.add_argument('--count', type=int, default=20, help='longest nets per region')
    args = parser.parse_args()

    extracted = read_spef(args.extracted)
    regions = {}
    for name, net in extracted.items():
        if net['driver'] is None or name.startswith('clk') or '_clk' in name:
            continue
        regions.setdefault(region(net['driver'].split(':')[0] + ' ' + name), []).append((net['total'], name))
    sample = set()
    for nets in regions.values():
        sample.update(name for _, name in sorted(nets, reverse=True)[:args.count])
    placed = read_spef(args.placement, sample)
    routed = read_spef(args.global_route, sample)

    rows = []
    for name in sorted(sample):
        if name not in placed or name not in routed:
            continue
        row = {'name': name, 'region': region(extracted[name]['driver'].split(':')[0] + ' ' + name)}
        for label, nets in (('place', placed), ('grt', routed), ('ext', extracted)):
            net = nets[name]
            row[label] = (net['total'] * 1e3, total_resistance(net), elmore(net))
        rows.append(row)
    if not rows:
        sys.exit('rc_compare: no sampled net is in all three files')

    print(f'{len(rows)} nets, the {args.count} of largest extracted capacitance in each region (clock nets left out)')
    print(f"{'region':14s} {'nets':>4s}  {'C place/ext':>11s} {'C grt/ext':>9s}  {'R place/ext':>11s} {'R grt/ext':>9s}"
          f"  {'delay place/ext':>15s} {'delay grt/ext':>13s}")
    for name in sorted({row['region'] for row in rows}) + ['all']:
        group = [row for row in rows if name in ('all', row['region'])]
        ratio = lambda label, index: statistics.median(
            row[label][index] / row['ext'][index] for row in group if row['ext'][index] > 0)
        print(f'{name:14s} {len(group):4d}  {ratio("place", 0):11.2f} {ratio("grt", 0):9.2f}  {ratio("place", 1):11.2f}'
              f' {ratio("grt", 1):9.2f}  {ratio("place", 2):15.2f} {ratio("grt", 2):13.2f}')
    print()
    print(f"{'net':60s} {'C fF place/grt/ext':>22s} {'R ohm place/grt/ext':>24s} {'delay ps place/grt/ext':>24s}")
    for row in rows:
        values = [row[label] for label in ('place', 'grt', 'ext')]
        print(f"{row['name'][-60:]:60s} {'/'.join(f'{v[0]:.1f}' for v in values):>22s}"
              f" {'/'.join(f'{v[1]:.0f}' for v in values):>24s} {'/'.join(f'{v[2]:.1f}' for v in values):>24s}")


if __name__ == '__main__':
    main()
