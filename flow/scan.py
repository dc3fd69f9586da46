# Scan flop replacement

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "floorplan"))
from layout import open_design, scan_twin

out_dir = os.environ["OUT_DIR"]
design = open_design(f"{out_dir}/2_floorplan.odb")
block = design.getBlock()
db = design.getDb()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    raise SystemExit("The netlist has no scan_en port to drive the scan enables")
scan_enable_net = scan_enable.getNet()

# Replace each plain flop by its scan twin under the same name
# OpenDB swaps masters only between cells with equal pins, so the flop is rebuilt.
# Its scan input stays open until the chains are stitched by location after global placement.
swapped = {}
for inst in list(block.getInsts()):
    twin_name = scan_twin(inst.getMaster().getName())
    if twin_name is None:
        continue
    twin = db.findMaster(twin_name)
    if twin is None:
        raise SystemExit(f"Scan twin {twin_name} is missing from the libraries")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable_net)
    swapped[twin_name] = swapped.get(twin_name, 0) + 1

remaining = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
if remaining:
    raise SystemExit(f"{len(remaining)} flops or latches have no scan twin, first {remaining[0]}")

design.writeDb(f"{out_dir}/3_scan.odb")
for master, count in sorted(swapped.items()):
    print(f"Replaced {count} flops by {master}")
print(f"Scan flops {sum(swapped.values())}")
