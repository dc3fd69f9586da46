# Scan chain by location

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "floorplan"))
from layout import open_design, tcl, number, setting

out_dir = os.environ["OUT_DIR"]
design = open_design(f"{out_dir}/7_spares.odb")
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()

if int(setting(design, "scan_chains")) != 1:
    raise SystemExit("This stage stitches exactly one chain")

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
stitched = [inst.getName() for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
if stitched:
    raise SystemExit(f"{len(stitched)} scan inputs are already connected, first {stitched[0]}")
print(f"Scan flops {len(scan_flops)}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_centre(name):
    box = block.findBTerm(name).getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Split the core into an even number of bands, so that the chain turns back at the top
core = block.getCoreArea()
bands = max(2, round(core.dy() / (number(design, "scan_band_height") * dbu)))
bands += bands % 2
band_height = core.dy() / bands
scan_x = (pin_centre("scan_in")[0] + pin_centre("scan_out")[0]) // 2


def band(inst):
    return min(bands - 1, int((centre(inst)[1] - core.yMin()) / band_height))


# Order the west half upwards and the east half downwards
# Even bands run towards the scan pins' x and odd bands away from it, so both halves meet
# near that x at the bottom and at the top.
west = [inst for inst in scan_flops if centre(inst)[0] < scan_x]
east = [inst for inst in scan_flops if centre(inst)[0] >= scan_x]
order = []
for index in range(bands):
    members = sorted((inst for inst in west if band(inst) == index), key=lambda inst: centre(inst)[0])
    order += members[::-1] if index % 2 == 0 else members
for index in reversed(range(bands)):
    members = sorted((inst for inst in east if band(inst) == index), key=lambda inst: centre(inst)[0])
    order += members[::-1] if index % 2 == 0 else members


# Keep a flop that a port feeds directly off the end of the chain
def fed_by_port(inst, depth=0):
    net = inst.findITerm("D").getNet()
    if net is None or depth > 4:
        return False
    if net.getBTerms():
        return True
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getInst().getMaster().getName().startswith(("BUF", "INV")):
            driver = iterm.getInst()
            source = driver.findITerm("A").getNet()
            return source is not None and bool(source.getBTerms())
    return False


if fed_by_port(order[-1]):
    order[-2], order[-1] = order[-1], order[-2]
    print(f"Moved {order[-2].getName()} off the chain's end, since a port feeds it")

# Buffer the scan input port
buffer_master = db.findMaster(setting(design, "scan_port_buffer"))
scan_in_net = block.findBTerm("scan_in").getNet()
port_buffer = odb.dbInst_create(block, buffer_master, "scan_in_buffer")
port_buffer.findITerm("A").connect(scan_in_net)
chain_net = odb.dbNet_create(block, "scan_in_buffered")
port_buffer.findITerm("Y").connect(chain_net)
x, y = pin_centre("scan_in")
port_buffer.setLocation(x, core.yMin())
port_buffer.setPlacementStatus("PLACED")

# Connect each flop's scan input to the output of the one before
wire = 0
previous = port_buffer
for inst in order:
    inst.findITerm("SI").connect(chain_net)
    wire += abs(centre(inst)[0] - centre(previous)[0]) + abs(centre(inst)[1] - centre(previous)[1])
    output = inst.findITerm("QN")
    chain_net = output.getNet()
    if chain_net is None:
        chain_net = odb.dbNet_create(block, f"{inst.getName()}_scan_out")
        output.connect(chain_net)
    previous = inst

# Drive the scan output port from the last flop
# Every SDFH stores its scan input and gives it inverted on QN, so a chain of odd length
# ends on an inverter. A flushed pattern then leaves scan_out as it entered scan_in.
scan_out_net = block.findBTerm("scan_out").getNet()
driver = next(iterm.getInst() for iterm in scan_out_net.getITerms() if iterm.getIoType() == "OUTPUT")
old_input = driver.findITerm("A").getNet()
driver.findITerm("A").disconnect()
if old_input is not None:
    rest = list(old_input.getITerms())
    if len(rest) == 1 and rest[0].getInst().getMaster().getName().startswith("TIE"):
        odb.dbInst_destroy(rest[0].getInst())
        rest = []
    if not rest:
        odb.dbNet_destroy(old_input)
        print("Removed the tie that held scan_out")
inverting = len(order) % 2 == 1
driver.swapMaster(db.findMaster("INVx2_ASAP7_75t_R" if inverting else "BUFx2_ASAP7_75t_R"))
driver.findITerm("A").connect(chain_net)
wire += abs(centre(driver)[0] - centre(previous)[0]) + abs(centre(driver)[1] - centre(previous)[1])
print(f"Scan chain scan_in to scan_out: {len(order)} flops in {bands} bands, "
      f"{wire / dbu:.0f} um between cells, output driven by {driver.getMaster().getName()}")

# Walk the chain again and count the inversions
net = block.findBTerm("scan_in").getNet()
inversions = 0
length = 0
seen = set()
while not any(term.getName() == "scan_out" for term in net.getBTerms()):
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"
             and (iterm.getMTerm().getName() == "SI" or iterm.getInst() in (port_buffer, driver))]
    if len(loads) != 1 or loads[0].getInst().getName() in seen:
        raise SystemExit(f"The chain breaks at net {net.getName()}")
    inst = loads[0].getInst()
    seen.add(inst.getName())
    if inst.getMaster().getName().startswith(("SDF", "INV")):
        inversions += 1
    if inst.getMaster().getName().startswith("SDF"):
        length += 1
    net = next(iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT").getNet()
if length != len(scan_flops) or inversions % 2:
    raise SystemExit(f"The chain holds {length} of {len(scan_flops)} flops with {inversions} inversions")
print(f"Chain walked: {length} flops, {inversions} inversions, a flush returns the pattern unchanged")

# Join the port buffer's supplies
tcl(design, "global_connect")

# Legalize
tcl(design, "detailed_placement")
tcl(design, "optimize_mirroring")
tcl(design, "check_placement")

design.writeDb(f"{out_dir}/8_stitch.odb")
