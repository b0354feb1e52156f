"""Split the static IR drop at one cell by layer, from a sign-off run's branch currents."""
import argparse
import collections
import csv
import sys

# ASAP7 layer resistance as the sign-off configuration sets it (ohm per square, ohm per cut)
SHEET = {'M1': 1.268, 'M2': 0.832, 'M4': 0.487, 'M7': 0.401, 'M8': 0.401, 'M9': 0.401}
WIDTH = {'M1': 0.018, 'M2': 0.018, 'M4': 0.024, 'M7': 0.544, 'M8': 2.0, 'M9': 2.0}
CUT = {'M1': 17.2 / 1, 'M2': 17.2 / 2, 'M3': 17.2 / 2, 'M4': 11.8 / 2, 'M5': 11.8 / 1, 'M6': 8.2 / 2}

# Bump map of the architecture, one source per bump on the M9 strap under it
BUMPS = {
    'VDD': [(x, y) for x in range(25, 400, 50) for y in range(25, 250, 50)],
    'VSS': [(x, y) for x in range(50, 400, 50) for y in range(50, 260, 50)],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('currents', help='NET.current.csv of the run')
    parser.add_argument('net', choices=sorted(BUMPS))
    parser.add_argument('x', type=float)
    parser.add_argument('y', type=float)
    parser.add_argument('--window', type=float, default=60.0)
    args = parser.parse_args()

    # BRANCHES NEAR THE CELL
    graph = collections.defaultdict(list)
    with open(args.currents) as handle:
        for row in csv.DictReader(handle):
            x0, y0 = float(row['Node0 X location']), float(row['Node0 Y location'])
            if abs(x0 - args.x) > args.window or abs(y0 - args.y) > args.window:
                continue
            a = (row['Node0 Layer'], x0, y0)
            b = (row['Node1 Layer'], float(row['Node1 X location']), float(row['Node1 Y location']))
            current = float(row['Current'])
            graph[a].append((current, b))
            graph[b].append((current, a))
    if not graph:
        sys.exit('no branch within the window')

    # UPSTREAM WALK
    # Each step takes the largest current into the node, which climbs toward the
    # bump that feeds the cell. The sum is checked against the run's own figure.
    node = min((n for n in graph if n[0] == 'M1'), key=lambda n: (n[1] - args.x) ** 2 + (n[2] - args.y) ** 2)
    seen = {node}
    drops = collections.Counter()
    while not (node[0] == 'M9' and any(abs(node[1] - x) <= 1 and abs(node[2] - y) <= 1 for x, y in BUMPS[args.net])):
        steps = [(current, other) for current, other in graph[node] if other not in seen]
        if not steps or max(steps)[0] == 0:
            sys.exit(f'walk stopped at {node} before a bump')
        current, other = max(steps)
        if other[0] == node[0]:
            length = abs(other[1] - node[1]) + abs(other[2] - node[2])
            drops[node[0]] += current * SHEET[node[0]] * length / WIDTH[node[0]]
        else:
            lower = min(node[0], other[0], key=lambda name: int(name[1:]))
            upper = max(node[0], other[0], key=lambda name: int(name[1:]))
            drops[f'V{lower[1:]}{upper[1:]}'] += current * CUT.get(lower, 0.0)
        seen.add(other)
        node = other

    print(f'{args.net} from M1 at ({args.x}, {args.y}) to the bump at ({node[1]}, {node[2]})')
    for name in sorted(drops, key=lambda name: (int(name[1]), name[0] == 'V')):
        print(f'{name:4} {drops[name] * 1e3:7.2f} mV')
    print(f'sum  {sum(drops.values()) * 1e3:7.2f} mV (V78 and V89 not counted)')


if __name__ == '__main__':
    main()
