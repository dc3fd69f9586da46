# Spare cells

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "floorplan"))
from layout import open_design, tcl, number, setting

out_dir = os.environ["OUT_DIR"]
design = open_design(f"{out_dir}/5_place.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

# Size the spare set from the placed instances
instances = len(block.getInsts())
share = number(design, "spare_share")
group_list = setting(design, "spare_group").split()
group = [(db.findMaster(name), int(count)) for name, count in zip(group_list[0::2], group_list[1::2])]
missing = [name for (master, _), name in zip(group, group_list[0::2]) if master is None]
if missing:
    raise SystemExit(f"Spare masters missing from the libraries: {' '.join(missing)}")
group_size = sum(count for _, count in group)
groups_needed = math.ceil(share * instances / group_size)
print(f"Spare cells for {instances} instances at {100 * share:.1f}%: {groups_needed} groups of {group_size}")

# Find grid points over the core, clear of the SRAMs and their halos
core = block.getCoreArea()
halo = int(number(design, "macro_halo") * dbu)
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def clear(x, y):
    return not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keepouts)


columns = 1
while True:
    rows = max(1, round(columns * core.dy() / core.dx()))
    points = []
    for row in range(rows):
        for column in range(columns):
            x = core.xMin() + (2 * column + 1) * core.dx() // (2 * columns)
            y = core.yMin() + (2 * row + 1) * core.dy() // (2 * rows)
            if clear(x, y):
                points.append((x, y))
    if len(points) >= groups_needed:
        break
    columns += 1
print(f"Spare grid {columns} x {rows}, {len(points)} points clear of the SRAMs")

# Add a group beside each cell that a respin change rewires, and move the flops it reads there
# A respin may use only the spares and the flops that the base carries for it, so both stand
# by the logic that the change touches. A group can clock its flops from another clock's net.
clocks = {}
entries = tcl(design, """
  set lines {}
  foreach entry [expr {[info exists spare_anchors] ? $spare_anchors : {}}] {
    set carried [expr {[dict exists $entry carried] ? [dict get $entry carried] : {}}]
    set clock [expr {[dict exists $entry clock] ? [dict get $entry clock] : {}}]
    lappend lines [join [list [dict get $entry anchor] [join $carried " "] $clock] "|"]
  }
  join $lines "\n"
""")
for entry in filter(None, entries.splitlines()):
    anchor_name, carried, clock = entry.split("|")
    anchor = block.findInst(anchor_name)
    if anchor is None:
        raise SystemExit(f"Spare anchor not found: {anchor_name}")
    x, y = anchor.getLocation()
    points.append((x, y))
    for name in carried.split():
        flop = block.findInst(name)
        if flop is None:
            raise SystemExit(f"Carried flop not found: {name}")
        flop.setLocation(x, y)
        print(f"Moved {name} beside {anchor_name}")
    if clock:
        inst_name, _, pin_name = clock.rpartition("/")
        clocks[len(points) - 1] = block.findInst(inst_name).findITerm(pin_name).getNet()
    print(f"Spare group {len(points) - 1} beside {anchor_name}")

# Find the clock and the scan enable nets that the spare flops join
clock_net = block.findBTerm("clk_core").getNet()
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]


def nearest_scan_enable(x, y):
    flop = min(scan_flops, key=lambda inst: abs(inst.getLocation()[0] - x) + abs(inst.getLocation()[1] - y))
    return flop.findITerm("SE").getNet()


# Create each group beside its point, inputs tied low
# The gates are set dont_touch so that repair leaves them alone. The flop is not, because a
# dont_touch flop stops the clock tree builder. Supplies are joined here, since global_connect
# skips dont_touch cells.
supplies = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
tie_master = db.findMaster(setting(design, "tie_low").split()[0])
row_height = int(number(design, "row_height") * dbu)
created = 0
for index, (x, y) in enumerate(points):
    low = odb.dbNet_create(block, f"spare_{index}_low")
    tie = odb.dbInst_create(block, tie_master, f"spare_{index}_tie")
    tie.findITerm("L").connect(low)
    tie.findITerm("VDD").connect(supplies["POWER"])
    tie.findITerm("VSS").connect(supplies["GROUND"])
    tie.setDoNotTouch(True)
    cells = [tie]
    for master, count in group:
        kind = re.match(r"[A-Z]+\d*", master.getName()).group(0).lower()
        for number_in_kind in range(count):
            inst = odb.dbInst_create(block, master, f"spare_{index}_{kind}_{number_in_kind}")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    iterm.connect(supplies[iterm.getSigType()])
                    continue
                if iterm.getIoType() != "INPUT":
                    continue
                pin = iterm.getMTerm().getName()
                if pin == "CLK":
                    iterm.connect(clocks.get(index, clock_net))
                elif pin == "SE":
                    iterm.connect(nearest_scan_enable(x, y))
                elif pin != "SI":
                    iterm.connect(low)
            if not master.getName().startswith("SDF"):
                inst.setDoNotTouch(True)
            cells.append(inst)
            created += 1

    # Stack the group in three rows around the point, for the legalizer to settle
    row_y = [y - row_height, y, y + row_height]
    row_x = [x, x, x]
    for number_in_group, inst in enumerate(cells):
        row = number_in_group % 3
        inst.setLocation(row_x[row], row_y[row] - row_height // 2)
        inst.setPlacementStatus("PLACED")
        row_x[row] += inst.getMaster().getWidth()

print(f"Created {created} spare cells and {len(points)} tie cells")

# Join the supplies of every cell, the placed buffers included
tcl(design, "global_connect")

# Legalize
tcl(design, "detailed_placement")

# Tie each spare that the legalizer moved away from its group to a tie cell of its own
# Where a group's point falls among dense logic, the legalizer can move a gate a long way: in the
# top a NAND2 landed 263 um from its tie cell, and the routed tie net gave its inputs 428 ps of
# slew at SS. The net keeps the group's name with a suffix, which the respin's edit reads.
tie_distance = int(number(design, "spare_tie_distance") * dbu)
retied = 0
for index in range(len(points)):
    tie = block.findInst(f"spare_{index}_tie")
    tie_x, tie_y = tie.getLocation()
    sinks = [iterm for iterm in block.findNet(f"spare_{index}_low").getITerms() if iterm.getInst() != tie]
    for inst in dict.fromkeys(iterm.getInst() for iterm in sinks):
        x, y = inst.getLocation()
        if abs(x - tie_x) + abs(y - tie_y) <= tie_distance:
            continue
        retied += 1
        low = odb.dbNet_create(block, f"spare_{index}_low_{retied}")
        own_tie = odb.dbInst_create(block, tie_master, f"spare_{index}_tie_{retied}")
        own_tie.findITerm("L").connect(low)
        own_tie.findITerm("VDD").connect(supplies["POWER"])
        own_tie.findITerm("VSS").connect(supplies["GROUND"])
        own_tie.setDoNotTouch(True)
        own_tie.setLocation(x, y)
        own_tie.setPlacementStatus("PLACED")
        touch = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        for iterm in sinks:
            if iterm.getInst() == inst:
                iterm.disconnect()
                iterm.connect(low)
        inst.setDoNotTouch(touch)
        print(f"Tied {inst.getName()} to {own_tie.getName()}, {(abs(x - tie_x) + abs(y - tie_y)) / dbu:.1f} um from its group's tie")
print(f"Tied {retied} spare cells to tie cells of their own")
if retied:
    tcl(design, "detailed_placement")

# Report the farthest spare from the tie cell that drives it
farthest = 0
for net in block.getNets():
    if not re.fullmatch(r"spare_\d+_low(_\d+)?", net.getName()):
        continue
    driver = next(iterm.getInst() for iterm in net.getITerms() if iterm.getInst().getMaster() == tie_master)
    tie_x, tie_y = driver.getLocation()
    for iterm in net.getITerms():
        x, y = iterm.getInst().getLocation()
        farthest = max(farthest, abs(x - tie_x) + abs(y - tie_y))
print(f"Farthest spare input from its tie cell: {farthest / dbu:.1f} um")
tcl(design, "optimize_mirroring")
tcl(design, "check_placement")

design.writeDb(f"{out_dir}/7_spares.odb")
total = len(block.getInsts())
print(f"Spare cells {created} ({100.0 * created / total:.2f}% of {total} instances)")
