"""Nets whose routed wires run far beyond their pins' spread, from a routed DEF.

usage: detours.py DEF OUT [LENGTHS]

A net counts as detoured when its wire length is more than twice the rectilinear spanning tree of
its instances' origins and its block pins' places, plus 40 um. The spanning tree, not the half-perimeter, is the net's span, since
a net of many pins needs a tree several times its half-perimeter without any detour. Writes one line a detoured net (length, spread, name) to OUT, worst
first, and prints the totals. With LENGTHS, the global router's lengths in um (report_wire_length
-global_route -file) stand in for the DEF's wires, so that a placed DEF can be judged at global route.
"""
import re
import sys

SEGMENT = re.compile(r'(?:ROUTED|NEW) M\d+ (?:\S+ )?\( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)')
PIN = re.compile(r'\( (\S+) (\S+) \)')
PLACED = re.compile(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)')


def spanning_tree(points):
    """Length of the rectilinear minimum spanning tree over the points (Prim)."""
    points = list(set(points))
    if len(points) < 2:
        return 0
    distance = [abs(x - points[0][0]) + abs(y - points[0][1]) for x, y in points]
    joined = [False] * len(points)
    joined[0] = True
    total = 0
    for _ in range(len(points) - 1):
        nearest = min((d, i) for i, d in enumerate(distance) if not joined[i])[1]
        joined[nearest] = True
        total += distance[nearest]
        nx, ny = points[nearest]
        for i, (x, y) in enumerate(points):
            if not joined[i]:
                distance[i] = min(distance[i], abs(x - nx) + abs(y - ny))
    return total


def ends(text):
    """The net's ends on a line: instance names, and block pins as 'PIN name'."""
    return [f'PIN {pin}' if inst == 'PIN' else inst for inst, pin in PIN.findall(text)]


def read_lengths(path, units):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == 'grt:':
                lengths[fields[1]] = round(float(fields[2]) * units)
    if not lengths:
        sys.exit(f'detours: no net lengths read from {path}')
    return lengths


def main(def_path, out_path, lengths_path=None):
    units = 1000
    places = {}
    nets = {}
    section = None
    name = None
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            elif text.startswith('COMPONENTS'):
                section = 'components'
            elif text.startswith('PINS'):
                section = 'pins'
            elif text.startswith('NETS'):
                section = 'nets'
            elif text.startswith('END '):
                section = None
                name = None
            elif section == 'components' and text.startswith('- '):
                found = re.search(r'^- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)', text)
                if found:
                    places[found.group(1)] = (int(found.group(2)), int(found.group(3)))
            elif section == 'pins':
                # a block pin is a net's end as much as an instance: its first place counts
                if text.startswith('- '):
                    name = 'PIN ' + text.split()[1]
                found = PLACED.search(text)
                if found and name not in places:
                    places[name] = (int(found.group(1)), int(found.group(2)))
            elif section == 'nets':
                if text.startswith('- '):
                    name = text.split()[1]
                    nets[name] = [0, ends(text)]
                    continue
                if name is None:
                    continue
                if text.startswith('('):
                    nets[name][1] += ends(text)
                for segment in SEGMENT.finditer(text):
                    x1, y1 = int(segment.group(1)), int(segment.group(2))
                    x2 = x1 if segment.group(3) == '*' else int(segment.group(3))
                    y2 = y1 if segment.group(4) == '*' else int(segment.group(4))
                    nets[name][0] += abs(x2 - x1) + abs(y2 - y1)
    if not nets or not places:
        sys.exit(f'detours: no nets or no components read from {def_path}')
    if lengths_path:
        lengths = read_lengths(lengths_path, units)
        nets = {net: [lengths[net], pins] for net, (_, pins) in nets.items() if net in lengths}
    measured = []
    for net, (length, pins) in nets.items():
        points = [places[pin] for pin in pins if pin in places]
        if len(points) < 2:
            continue
        measured.append((length / units, spanning_tree(points) / units, net))
    detoured = sorted((item for item in measured if item[0] > 2 * item[1] + 40),
                      key=lambda item: item[0] - item[1], reverse=True)
    with open(out_path, 'w') as out:
        for length, spread, net in detoured:
            out.write(f'{length:.1f} {spread:.1f} {net}\n')
    total = sum(item[0] for item in measured)
    print(f'detours: {len(detoured)} of {len(measured)} nets detoured, '
          f'{sum(item[0] for item in detoured):.0f} of {total:.0f} um of wire')


if __name__ == '__main__':
    main(*sys.argv[1:4])
