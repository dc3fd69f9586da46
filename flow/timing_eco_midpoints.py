# Places for the timing ECO's repeaters: half-way along each long net's routed wire
# Reads the nets that flow/timing_eco.tcl listed (ECO_STEP=long), follows each net's wire from
# its driver to its load, and writes the point at half the routed length, or the nearest point
# along the wire that no hardened block covers, for ECO_STEP=insert.

import os
import sys
from collections import defaultdict
import heapq

import odb

out_dir = os.environ["OUT_DIR"]
stage_in = os.environ["STAGE_IN"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{out_dir}/{stage_in}.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
blocks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def covered(x, y, margin):
    return any(b.xMin() - margin <= x <= b.xMax() + margin and b.yMin() - margin <= y <= b.yMax() + margin
               for b in blocks)


def segments(net):
    """Straight pieces of the net's wire as pairs of points, vias left out."""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    pieces = []
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return pieces
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple((decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2])
            if last is not None and point != last:
                pieces.append((last, point))
            last = point


def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def route(pieces, start, end):
    """Shortest way along the pieces between the points nearest to start and end."""
    graph = defaultdict(list)
    for a, b in pieces:
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        graph[a].append((b, length))
        graph[b].append((a, length))
    nearest = lambda p: min(graph, key=lambda q: abs(q[0] - p[0]) + abs(q[1] - p[1]))
    source, target = nearest(start), nearest(end)
    distance = {source: 0}
    previous = {}
    queue = [(0, source)]
    while queue:
        d, point = heapq.heappop(queue)
        if point == target:
            break
        if d > distance[point]:
            continue
        for other, length in graph[point]:
            if d + length < distance.get(other, float("inf")):
                distance[other] = d + length
                previous[other] = point
                heapq.heappush(queue, (d + length, other))
    if target not in distance:
        raise SystemExit(f"No path along the wire from {start} to {end}")
    path = [target]
    while path[-1] != source:
        path.append(previous[path[-1]])
    return path[::-1], distance[target]


def point_at(path, along):
    for a, b in zip(path, path[1:]):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if along <= length:
            t = along / length if length else 0
            return (a[0] + (b[0] - a[0]) * t, a[1] + (b[1] - a[1]) * t)
        along -= length
    return path[-1]


places = []
with open(f"{out_dir}/12_eco_long.tsv") as handle:
    for line in handle:
        if not line.strip():
            continue
        net_name, load_pin, slack = line.rstrip("\n").split("\t")
        net = block.findNet(net_name)
        if net is None or net.getWire() is None:
            raise SystemExit(f"Net {net_name} has no wire in {stage_in}.odb")
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        loads = [it for it in net.getITerms() if it.isInputSignal()]
        if len(drivers) != 1 or len(loads) != 1:
            raise SystemExit(f"Net {net_name} has {len(drivers)} drivers and {len(loads)} loads")
        path, length = route(segments(net), centre(drivers[0]), centre(loads[0]))
        # Half-way, or the nearest point along the wire clear of every block by 1 um
        place = None
        for step in range(0, 50):
            for fraction in (0.5 - step * 0.01, 0.5 + step * 0.01):
                x, y = point_at(path, length * fraction)
                if not covered(x, y, dbu):
                    place = (x, y, fraction)
                    break
            if place:
                break
        if place is None:
            raise SystemExit(f"No point along {net_name} clear of the blocks")
        x, y, fraction = place
        places.append((net_name, load_pin, x / dbu, y / dbu))
        print(f"Repeater on {net_name} ({slack} ps at {load_pin}): wire {length / dbu:.1f} um, "
              f"at {fraction:.2f} of it, {x / dbu:.2f} {y / dbu:.2f} um")

with open(f"{out_dir}/12_eco_places.tsv", "w") as handle:
    for net_name, load_pin, x, y in places:
        handle.write(f"{net_name}\t{load_pin}\t{x:.3f}\t{y:.3f}\n")
print(f"Repeater places: {len(places)}")
