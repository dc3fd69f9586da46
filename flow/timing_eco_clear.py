# Nets to route again beside the timing ECO's own: those whose M1 or M2 wires cross a new cell
# The legalizer puts the ECO's cells on free sites, under the wires of nets that the ECO did not
# touch: in run 032, 291 M2 pieces of 90 such nets lay over the 292 new cells. This step adds
# those nets to the list that flow/timing_eco.tcl (ECO_STEP=route) takes the wires off. In run
# 032 the route with them read about as many violations half-way through its first pass as the
# route without them (2,162 against 2,203), so they are not the main cause of the ECO route's
# violations, which is not yet known.

import os
from collections import defaultdict

import odb

out_dir = os.environ["OUT_DIR"]
stage_in = os.environ["STAGE_IN"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{out_dir}/{stage_in}.odb")
block = db.getChip().getBlock()
nets_file = f"{out_dir}/12_eco.nets"
eco_nets = [name for name in open(nets_file).read().split("\n") if name]
listed = set(eco_nets)
new_cells = [inst for inst in block.getInsts() if inst.getName().startswith("eco_")]
if not new_cells:
    raise SystemExit(f"No cell of the ECO in {stage_in}.odb")

# New cells' outlines on a coarse grid
grid_size = 2 * block.getDbUnitsPerMicron()
grid = defaultdict(list)
for inst in new_cells:
    box = inst.getBBox()
    for gx in range(box.xMin() // grid_size, box.xMax() // grid_size + 1):
        for gy in range(box.yMin() // grid_size, box.yMax() // grid_size + 1):
            grid[(gx, gy)].append(box)

# Follow each other net's wire and keep it if a piece on M1 or M2 crosses a new cell
half_width = 20
crossing = {}
for net in block.getNets():
    if net.getName() in listed or net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    last = None
    pieces = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
            continue
        if op not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            continue
        point = tuple((decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2])
        if last is not None and decoder.getLayer().getName() in ("M1", "M2"):
            x0, x1 = min(point[0], last[0]) - half_width, max(point[0], last[0]) + half_width
            y0, y1 = min(point[1], last[1]) - half_width, max(point[1], last[1]) + half_width
            for gx in range(x0 // grid_size, x1 // grid_size + 1):
                for gy in range(y0 // grid_size, y1 // grid_size + 1):
                    pieces += sum(1 for box in grid.get((gx, gy), ())
                                  if x0 < box.xMax() and x1 > box.xMin() and y0 < box.yMax() and y1 > box.yMin())
        last = point
    if pieces:
        crossing[net.getName()] = pieces

with open(nets_file, "w") as handle:
    for name in eco_nets + sorted(crossing):
        handle.write(f"{name}\n")
print(f"Nets whose M1 or M2 wires cross the {len(new_cells)} new cells: {len(crossing)}, "
      f"{sum(crossing.values())} pieces; nets to route again: {len(eco_nets) + len(crossing)}")
