#!/usr/bin/env python3
"""Plan of the slew ECO (flow/scripts/eco_slew.tcl) on a routed database.

Input: the nets over the slew target or a capacitance limit, as the ECO
session writes them (one N line per net, then a P line per pin with a last
field of 1 where the pin's cell is kept, and M and R lines for the macros'
outlines and the rows), and a DEF of the same database, whose routes give
each net's real wire from its driver to each load.

Each net gets one edit a round:
- split: where the routed wire from the driver to the farthest load over the
  target is longer than --split-um, a buffer at the middle of that wire,
  outside the macros, drives the loads beyond that point; where the route
  is more than --detour times the straight distance (a detour round the
  macros), the buffer goes to the middle of the straight L-shaped path.
  The middle is sought at --macro-keep-um from the macros and, for a driver
  that no resize can help, then at a quarter of that, then anywhere off
  them: a route that runs along an SRAM's edge for its whole length (the
  strip under the bottom row, the channels between SRAMs) has no point at
  the full distance. The point must lie on a standard-cell row, where the
  buffer can stand: the route's middle often runs in the die's margin
  under the bottom macros, and a buffer carried from there to the nearest
  row stood about 400 um from its wire. Where no such point lies between
  30% and 70% of the wire, it is sought between 15% and 85%;
- resize: else, where the driver is a buffer or an inverter with a larger
  size, the next size up that the plan names;
- split of a strongest buffer: else, where the driver is a buffer or an
  inverter with no larger size, a split as above if the wire is longer than
  --min-split-um, and no edit otherwise. A buffer beside such a driver only
  weakens it: on the rebuild of runs/closure_e.rst, a buf_8 put beside a
  buf_16 that drove 1,267 um took a scan input's path from +0.745 to
  -0.184 ns;
- buffer at the driver: else a buffer beside the driver takes every load
  (complex gates at their largest size, flip-flops, latches, macro outputs,
  and kept cells, whose master may not change).

Antenna diodes are no loads of the plan: the session takes a split or
buffered net's diodes off (they hold the new route to the old one's path;
in run x a split of a net with 22 diodes took its two SRAM pins from 0.76
to 2.96 ns), and the antenna repair after the route puts back what the new
route needs.

Output: a Tcl file of eco_slew_resize and eco_slew_buffer calls, which the ECO
session defines, and a summary on stdout.
"""
import argparse
import bisect
import heapq
import re
import sys
from collections import defaultdict

LIB = 'sky130_fd_sc_hd__'
# Next size up for drivers of the same function
UPSIZE = {
    'buf_1': 'buf_4', 'buf_2': 'buf_6', 'buf_4': 'buf_8', 'buf_6': 'buf_12',
    'buf_8': 'buf_16', 'buf_12': 'buf_16',
    'clkbuf_1': 'clkbuf_4', 'clkbuf_2': 'clkbuf_8', 'clkbuf_4': 'clkbuf_8', 'clkbuf_8': 'clkbuf_16',
    'inv_1': 'inv_4', 'inv_2': 'inv_6', 'inv_4': 'inv_8', 'inv_6': 'inv_12', 'inv_8': 'inv_16',
    'inv_12': 'inv_16',
    'clkinv_1': 'clkinv_4', 'clkinv_2': 'clkinv_8', 'clkinv_4': 'clkinv_8', 'clkinv_8': 'clkinv_16',
}
VIA_LAYERS = {'L1M1': ('li1', 'met1'), 'M1M2': ('met1', 'met2'), 'M2M3': ('met2', 'met3'),
              'M3M4': ('met3', 'met4'), 'M4M5': ('met4', 'met5')}


def is_buffer(cell):
    """A buffer or an inverter of the kit, by its name without the library's prefix."""
    return re.match(r'(buf|clkbuf|inv|clkinv)_[0-9]+$', cell) is not None


def unescape(name):
    return name.replace('\\', '')


def read_nets(path):
    nets, macros, rows = {}, [], []
    with open(path) as f:
        for line in f:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'N':
                nets[int(fields[1])] = {'name': fields[2], 'pins': []}
            elif fields[0] == 'P':
                if len(fields) != 14 or fields[13] not in ('0', '1'):
                    raise ValueError('unparsed line in %s: %r' % (path, line))
                idx, pin, role, master, x, y, slew, over = fields[1:9]
                nets[int(idx)]['pins'].append({
                    'index': int(pin), 'role': role, 'master': master,
                    'x': int(x), 'y': int(y), 'slew': float(slew), 'over': over == '1',
                    'box': tuple(int(v) for v in fields[9:13]), 'kept': fields[13] == '1'})
            elif fields[0] == 'M':
                macros.append(tuple(int(v) for v in fields[2:6]))
            elif fields[0] == 'R':
                rows.append(tuple(int(v) for v in fields[1:5]))
            else:
                raise ValueError('unparsed line in %s: %r' % (path, line))
    if not rows:
        raise ValueError('no rows in %s' % path)
    return nets, macros, Rows(rows)


class Rows:
    """The standard-cell rows, for the test whether a buffer can stand at a
    point: at least left_dbu from a row's west end and right_dbu from its
    east end, as the ECO session's row_point places it."""

    def __init__(self, boxes, left_dbu=1000, right_dbu=6000):
        self.boxes = sorted(boxes, key=lambda b: b[1])
        self.starts = [b[1] for b in self.boxes]
        self.left, self.right = left_dbu, right_dbu
        self.height = max(b[3] - b[1] for b in self.boxes)

    def holds(self, x, y):
        i = bisect.bisect_right(self.starts, y)
        while i > 0 and self.starts[i - 1] >= y - self.height:
            x0, y0, x1, y1 = self.boxes[i - 1]
            if y0 <= y <= y1 and x0 + self.left <= x <= x1 - self.right:
                return True
            i -= 1
        return False


def read_routes(path, wanted):
    """Segments and vias of the wanted nets (names without escapes)."""
    routes = {}
    point = re.compile(r'\( (\S+) (\S+)(?: \S+)? \)')
    with open(path) as f:
        for line in f:
            if line.startswith('NETS '):
                break
        current = None
        for line in f:
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                name = unescape(text.split()[1])
                current = name if name in wanted else None
                if current:
                    routes[current] = {'segs': [], 'vias': []}
                continue
            if current is None:
                continue
            m = re.match(r'(?:\+ ROUTED|NEW) (\S+) (.*)', text)
            if not m:
                continue
            layer, rest = m.group(1), m.group(2)
            rest = rest.split(' RECT ')[0]
            xy, px, py = [], None, None
            for x, y in point.findall(rest):
                x = px if x == '*' else int(x)
                y = py if y == '*' else int(y)
                xy.append((x, y))
                px, py = x, y
            for a, b in zip(xy, xy[1:]):
                routes[current]['segs'].append((layer, a, b))
            if len(xy) == 1:
                routes[current]['segs'].append((layer, xy[0], xy[0]))
            tail = rest.rsplit(')', 1)[-1].strip().rstrip(';').strip()
            if tail and xy:
                via = VIA_LAYERS.get(tail[:4])
                if via is None:
                    raise ValueError('via of unknown layers in net %s: %s' % (current, tail))
                routes[current]['vias'].append((via, xy[-1]))
    return routes


def build_graph(route):
    """Undirected graph of (layer, x, y) nodes; edges are wire (length in dbu) or via (0)."""
    nodes_on = defaultdict(set)
    for layer, a, b in route['segs']:
        nodes_on[layer].update((a, b))
    for (low, high), p in route['vias']:
        nodes_on[low].add(p)
        nodes_on[high].add(p)
    graph = defaultdict(dict)

    def link(u, v, w):
        if u == v:
            graph[u]
            return
        if v not in graph[u] or graph[u][v] > w:
            graph[u][v] = w
            graph[v][u] = w
    for layer, a, b in route['segs']:
        if a == b:
            graph[(layer,) + a]
            continue
        horizontal = a[1] == b[1]
        lo, hi = sorted((a, b))
        if horizontal:
            inner = sorted(p for p in nodes_on[layer] if p[1] == a[1] and lo[0] <= p[0] <= hi[0])
        else:
            inner = sorted(p for p in nodes_on[layer] if p[0] == a[0] and lo[1] <= p[1] <= hi[1])
        for p, q in zip(inner, inner[1:]):
            link((layer,) + p, (layer,) + q, abs(q[0] - p[0]) + abs(q[1] - p[1]))
    for (low, high), p in route['vias']:
        link((low,) + p, (high,) + p, 0)
    return graph


def nearest(graph, x, y):
    return min((n for n in graph if n[0] != 'pin'), key=lambda n: abs(n[1] - x) + abs(n[2] - y))


def add_pins(graph, pins, reach, grow):
    """A node for each pin, joined to every route node on the pin's shapes (its
    box grown by grow), or else to the nearest one within reach: a route may
    reach a pin in several pieces that only the pin's own shape joins (a long
    li1 pin, an antenna diode). Returns the pins off the route."""
    off = []
    route_nodes = [n for n in graph if n[0] != 'pin']
    for p in pins:
        x0, y0, x1, y1 = p['box']
        on = [n for n in route_nodes if x0 - grow <= n[1] <= x1 + grow and y0 - grow <= n[2] <= y1 + grow]
        if not on:
            n = nearest(graph, p['x'], p['y'])
            if abs(n[1] - p['x']) + abs(n[2] - p['y']) > reach:
                off.append(p)
                continue
            on = [n]
        node = ('pin', p['index'], p['x'], p['y'])
        for n in on:
            graph[node][n] = 0
            graph[n][node] = 0
    return off


def shortest(graph, source):
    dist, parent = {source: 0}, {source: None}
    heap = [(0, source)]
    while heap:
        d, u = heapq.heappop(heap)
        if d > dist[u]:
            continue
        for v, w in graph[u].items():
            if d + w < dist.get(v, float('inf')):
                dist[v] = d + w
                parent[v] = u
                heapq.heappush(heap, (d + w, v))
    return dist, parent


def inside(macros, x, y, keep):
    return any(x0 - keep <= x <= x1 + keep and y0 - keep <= y <= y1 + keep for x0, y0, x1, y1 in macros)


WINDOWS = ((0.3, 0.7), (0.15, 0.85))


def split_point(path, dist, total, macros, rows, keeps, step):
    """Point on the path nearest the middle, on a row, between 30% and 70% of
    it, else between 15% and 85%, outside the macros by the first of keeps
    that leaves one. Returns (x, y, index of the edge's far node in path) or
    None."""
    for window in WINDOWS:
        for keep in keeps:
            point = split_point_at(path, dist, total, macros, rows, keep, step, window)
            if point:
                return point
    return None


def split_point_at(path, dist, total, macros, rows, keep, step, window):
    best = None
    for i in range(1, len(path)):
        u, v = path[i - 1], path[i]
        du, dv = dist[u], dist[v]
        if dv <= du:
            continue
        n = max(1, int((dv - du) / step))
        for k in range(n + 1):
            t = k / n
            d = du + t * (dv - du)
            if not window[0] * total <= d <= window[1] * total:
                continue
            x = u[1] + t * (v[1] - u[1])
            y = u[2] + t * (v[2] - u[2])
            if inside(macros, x, y, keep) or not rows.holds(x, y):
                continue
            score = abs(d - total / 2)
            if best is None or score < best[0]:
                best = (score, int(x), int(y), i)
    return best[1:] if best else None


def l_point(start, end, macros, rows, keep, step):
    """Point nearest the middle of either L-shaped path from start to end,
    between 30% and 70% of it, on a row and outside the macros, or None."""
    (x0, y0), (x1, y1) = start, end
    total = abs(x1 - x0) + abs(y1 - y0)
    best = None
    for corner in ((x1, y0), (x0, y1)):
        legs = [((x0, y0), corner), (corner, (x1, y1))]
        done = 0
        for (ax, ay), (bx, by) in legs:
            length = abs(bx - ax) + abs(by - ay)
            n = max(1, int(length / step))
            for k in range(n + 1):
                t = k / n
                d = done + t * length
                if not 0.3 * total <= d <= 0.7 * total:
                    continue
                x, y = ax + t * (bx - ax), ay + t * (by - ay)
                if inside(macros, x, y, keep) or not rows.holds(x, y):
                    continue
                score = abs(d - total / 2)
                if best is None or score < best[0]:
                    best = (score, int(x), int(y))
            done += length
    return best[1:] if best else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('def_file')
    parser.add_argument('nets_file')
    parser.add_argument('plan')
    parser.add_argument('--target', type=float, required=True, help='slew target in ns')
    parser.add_argument('--split-um', type=float, required=True)
    parser.add_argument('--buffer', required=True, help='buffer cell for splits and drivers')
    parser.add_argument('--diode-cell', required=True, help='the antenna diode cell, whose pins are no loads')
    parser.add_argument('--dbu', type=int, default=1000)
    parser.add_argument('--macro-keep-um', type=float, default=5.0)
    parser.add_argument('--detour', type=float, default=1.5,
                        help='route over straight length above which the split follows the straight path')
    parser.add_argument('--min-split-um', type=float, default=200.0,
                        help='shortest wire that a strongest buffer\'s net is split on')
    parser.add_argument('--pin-reach-um', type=float, default=25.0,
                        help='farthest a pin may lie from its net\'s route')
    args = parser.parse_args()

    nets, macros, rows = read_nets(args.nets_file)
    routes = read_routes(args.def_file, {unescape(n['name']) for n in nets.values()})
    dbu = args.dbu
    keep = args.macro_keep_um * dbu
    keeps = (keep, keep / 4, 0)
    counts = defaultdict(int)
    lines = ['# Generated by flow/scripts/plan_slew.py from %s and %s' % (args.nets_file, args.def_file)]
    for idx in sorted(nets):
        net = nets[idx]
        drivers = [p for p in net['pins'] if p['role'] == 'driver']
        # The antenna diodes are no loads of the plan: they sit along the old
        # route, and the session takes them off a net that it splits or
        # buffers (the antenna repair after the route puts back what the new
        # route needs)
        loads = [p for p in net['pins'] if p['role'] == 'load' and p['master'] != args.diode_cell]
        diodes = len([p for p in net['pins'] if p['role'] == 'load' and p['master'] == args.diode_cell])
        if len(drivers) != 1 or not loads:
            counts['skipped: not one driver'] += 1
            lines.append('# %s: skipped, %d drivers and %d loads' % (net['name'], len(drivers), len(loads)))
            continue
        driver = drivers[0]
        over = [p for p in loads if p['over']]
        cell = driver['master'][len(LIB):] if driver['master'].startswith(LIB) else None
        # A kept cell (the checker's, flow/scripts/floorplan.tcl) keeps its
        # master: the database refuses to change it (ODB-0368, which stopped
        # the stage on an inverter of the checker in run r6), so its net is
        # split or buffered at the driver as for a complex gate
        if driver['kept']:
            cell = None
        route = routes.get(unescape(net['name']))
        far_um = 0.0
        plan = None
        if route and route['segs']:
            graph = build_graph(route)
            # Every pin joins the graph, diodes too: a route may reach a
            # pin in pieces that only a diode's shape joins
            off = add_pins(graph, net['pins'], args.pin_reach_um * dbu, int(0.3 * dbu))
            ends = None
            if not off:
                dist, parent = shortest(graph, ('pin', driver['index'], driver['x'], driver['y']))
                ends = {p['index']: ('pin', p['index'], p['x'], p['y']) for p in loads}
                if any(node not in dist for node in ends.values()):
                    ends = None
            if ends is None:
                counts['route not read: pins off the route'] += 1
                lines.append('# %s: pins off its route, no split' % net['name'])
            elif over:
                target = max(over, key=lambda p: dist[ends[p['index']]])
                far = dist[ends[target['index']]]
                far_um = far / dbu
                strongest = cell is not None and cell not in UPSIZE and is_buffer(cell)
                if far_um >= (args.min_split_um if strongest else args.split_um):
                    path = []
                    node = ends[target['index']]
                    while node is not None:
                        path.append(node)
                        node = parent[node]
                    path.reverse()
                    # Nearer the macros only where no resize can follow
                    tries = keeps if strongest or cell not in UPSIZE else keeps[:1]
                    point = split_point(path, dist, far, macros, rows, tries, dbu)
                    if point:
                        x, y, i = point
                        cut = path[i]
                        # A route that detours round the macros is not
                        # followed: the buffer goes to the middle of the
                        # straight path to the farthest load, and the loads
                        # beyond the route's middle go to it
                        straight = abs(target['x'] - driver['x']) + abs(target['y'] - driver['y'])
                        if far > args.detour * straight:
                            for k in tries:
                                point = l_point((driver['x'], driver['y']), (target['x'], target['y']), macros, rows, k, dbu)
                                if point:
                                    break
                            if point:
                                x, y = point
                                counts['split on the straight path (detour)'] += 1
                        below = []
                        for p in loads:
                            node = ends[p['index']]
                            while node is not None and node != cut:
                                node = parent[node]
                            if node == cut:
                                below.append(p['index'])
                        plan = ('split', x, y, below)
        if plan is None and cell in UPSIZE:
            plan = ('resize', LIB + UPSIZE[cell])
        if plan is None and cell is not None and is_buffer(cell):
            plan = ('left',)
        if plan is None:
            plan = ('driver', driver['x'], driver['y'], [p['index'] for p in loads])
        kind = plan[0]
        counts[kind] += 1
        if kind == 'left':
            lines.append('# %s: %s, the strongest of its kind, %.0f um to its farthest load over: no edit' % (
                net['name'], driver['master'], far_um))
        elif kind == 'resize':
            lines.append('eco_slew_resize %d %s ;# %s: %s, %.0f um to its farthest load over' % (
                idx, plan[1], net['name'], driver['master'], far_um))
        else:
            x, y, pins = plan[1:]
            lines.append('eco_slew_buffer %d %s %.3f %.3f {%s} ;# %s %s: %s, %.0f um to its farthest load over, %d diodes' % (
                idx, args.buffer, x / dbu, y / dbu, ' '.join(str(p) for p in pins), kind, net['name'],
                driver['master'], far_um, diodes))
    with open(args.plan, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print('slew plan: %d nets; %s' % (len(nets), ', '.join('%s %d' % kv for kv in sorted(counts.items()))))


if __name__ == '__main__':
    sys.exit(main())
