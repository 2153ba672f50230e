"""Zones in x for the new cells of an ECO: the least wire across the die's width.

Reads the nets of the new cells (written by flow/eco_place.tcl): for each net its weight, the x places
of its fixed pins and its new cells. For each threshold x = t it finds the fewest nets that must cross
t, by a minimum cut (a fixed pin left of t sits on the source side, one right of it on the sink side,
each net counts once however many of its cells lie on each side). A cell on the source side of every
minimum cut must lie left of t, one on the sink side of every minimum cut right of it, and any other
may lie on either side at no cost. Those sides are nested, so each cell gets the zone between the last
threshold that it must lie right of and the first that it must lie left of, and the placement puts it
in that zone where its nets are shortest. The wire in x of all nets is then least over all ways of putting
the cells into zones: this is the cut decomposition of the half-perimeter in x. Cells moved one at a
time to the median of their nets, as the placement does within a zone, cannot find such an answer when
it needs a group of cells to move together (a decoder and the select tree that it feeds).

usage: eco_zones.py NETS ZONES --width DBU [--step DBU] [--centres X,X,...]
The thresholds lie STEP apart, and at the centre of each macro given, so that a cell whose zone ends at
a macro is legalized on that zone's side of it (a grid point within a third of STEP of a centre is
dropped).
NETS lines: 'net WEIGHT X1 X2 ... | CELL1 CELL2 ...' (x in database units); ZONES lines: 'CELL LOW HIGH'.
"""
import argparse
import collections
import sys

INF = float("inf")


class Flow:
    """Dinic's maximum flow on an adjacency list of edge indices."""

    def __init__(self, count):
        self.head = [[] for _ in range(count)]
        self.to = []
        self.cap = []

    def edge(self, a, b, capacity):
        self.head[a].append(len(self.to))
        self.to.append(b)
        self.cap.append(capacity)
        self.head[b].append(len(self.to))
        self.to.append(a)
        self.cap.append(0)

    def levels(self, source, sink):
        level = [-1] * len(self.head)
        level[source] = 0
        queue = collections.deque([source])
        while queue:
            node = queue.popleft()
            for index in self.head[node]:
                if self.cap[index] > 0 and level[self.to[index]] < 0:
                    level[self.to[index]] = level[node] + 1
                    queue.append(self.to[index])
        return level

    def push(self, source, sink, level, cursor):
        # one augmenting path along the level graph, iteratively
        path = []
        node = source
        while True:
            if node == sink:
                amount = min(self.cap[index] for index in path)
                for index in path:
                    self.cap[index] -= amount
                    self.cap[index ^ 1] += amount
                return amount
            advanced = False
            edges = self.head[node]
            while cursor[node] < len(edges):
                index = edges[cursor[node]]
                target = self.to[index]
                if self.cap[index] > 0 and level[target] == level[node] + 1:
                    path.append(index)
                    node = target
                    advanced = True
                    break
                cursor[node] += 1
            if not advanced:
                if not path:
                    return 0
                level[node] = -1
                index = path.pop()
                node = self.to[index ^ 1]
                cursor[node] += 1

    def max_flow(self, source, sink):
        total = 0
        while True:
            level = self.levels(source, sink)
            if level[sink] < 0:
                return total
            cursor = [0] * len(self.head)
            while True:
                amount = self.push(source, sink, level, cursor)
                if amount == 0:
                    break
                total += amount

    def sink_side(self, sink):
        # the nodes that can still reach the sink in the residual graph: right of every minimum cut
        seen = [False] * len(self.head)
        seen[sink] = True
        queue = collections.deque([sink])
        while queue:
            node = queue.popleft()
            for index in self.head[node]:
                if self.cap[index ^ 1] > 0 and not seen[self.to[index]]:
                    seen[self.to[index]] = True
                    queue.append(self.to[index])
        return seen

    def source_side(self, source):
        seen = [False] * len(self.head)
        seen[source] = True
        queue = collections.deque([source])
        while queue:
            node = queue.popleft()
            for index in self.head[node]:
                if self.cap[index] > 0 and not seen[self.to[index]]:
                    seen[self.to[index]] = True
                    queue.append(self.to[index])
        return seen


def read_nets(path):
    nets = []
    cells = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "net" or "|" not in words:
                sys.exit(f"eco_zones: {path}:{number}: not a net line")
            bar = words.index("|")
            weight = float(words[1])
            fixed = [int(word) for word in words[2:bar]]
            members = [cells.setdefault(name, len(cells)) for name in words[bar + 1:]]
            if members:
                nets.append((weight, fixed, members))
    return nets, cells


def cut_at(threshold, nets, cell_count):
    # nodes: 0 source, 1 sink, 2.. cells, then two a net
    flow = Flow(2 + cell_count + 2 * len(nets))
    for number, (weight, fixed, members) in enumerate(nets):
        into = 2 + cell_count + 2 * number
        out = into + 1
        flow.edge(into, out, weight)
        for cell in members:
            flow.edge(2 + cell, into, INF)
            flow.edge(out, 2 + cell, INF)
        if any(x < threshold for x in fixed):
            flow.edge(0, into, INF)
        if any(x > threshold for x in fixed):
            flow.edge(out, 1, INF)
    crossing = flow.max_flow(0, 1)
    left = flow.source_side(0)
    right = flow.sink_side(1)
    return crossing, [left[2 + cell] for cell in range(cell_count)], [right[2 + cell] for cell in range(cell_count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets")
    parser.add_argument("zones")
    parser.add_argument("--step", type=int, default=10000, help="threshold step in database units")
    parser.add_argument("--width", type=int, required=True, help="die width in database units")
    parser.add_argument("--centres", default="", help="macro centres in x, database units, comma-separated")
    args = parser.parse_args()

    nets, cells = read_nets(args.nets)
    names = sorted(cells, key=cells.get)
    low = [0] * len(cells)
    high = [args.width] * len(cells)
    total = 0
    centres = sorted({int(word) for word in args.centres.split(",") if word})
    thresholds = sorted(set(centres) | {
        point for point in range(args.step, args.width, args.step)
        if all(abs(point - centre) > args.step // 3 for centre in centres)})
    for threshold in thresholds:
        crossing, left, right = cut_at(threshold, nets, len(cells))
        total += crossing
        for cell in range(len(cells)):
            if left[cell]:
                high[cell] = min(high[cell], threshold)
            elif right[cell]:
                low[cell] = max(low[cell], threshold)
    for cell in range(len(cells)):
        if low[cell] > high[cell]:
            sys.exit(f"eco_zones: the cuts are not nested at {names[cell]}")
    with open(args.zones, "w") as file:
        for cell, name in enumerate(names):
            file.write(f"{name} {low[cell]} {high[cell]}\n")
    print(f"zones: {len(cells)} new cells on {len(nets)} nets, {total:.0f} net crossings of "
          f"{len(thresholds)} thresholds ({len(centres)} at macro centres, the rest {args.step / 1000:g} um "
          f"apart)")


if __name__ == "__main__":
    main()
