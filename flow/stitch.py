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


# Set apart the flops behind each clock gate that the settings name
# In function such a gate makes another clock (clk_cfg at the top). In shift its flops run on
# clk_core like the rest, so they shift first as a group and the chain crosses between the two
# branches of the tree once, a hop that hold repair in shift mode covers.
def gate_of(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if not drivers:
            return None
        if drivers[0].getName() in group_gates:
            return drivers[0].getName()
        clock_input = drivers[0].findITerm("CLK") or drivers[0].findITerm("A")
        net = clock_input.getNet() if clock_input else None
    return None


group_gates = setting(design, "scan_group_gates").split()
missing_gates = [name for name in group_gates if block.findInst(name) is None]
if missing_gates:
    raise SystemExit(f"Clock gates named in the settings are missing: {' '.join(missing_gates)}")
gated_groups = [(name, [inst for inst in scan_flops if gate_of(inst) == name]) for name in group_gates]
gated = {inst.getName() for _, members in gated_groups for inst in members}
banded_flops = [inst for inst in scan_flops if inst.getName() not in gated]

# Split the core into an even number of bands, so that the chain turns back at the top
core = block.getCoreArea()
bands = max(2, round(core.dy() / (number(design, "scan_band_height") * dbu)))
bands += bands % 2
band_height = core.dy() / bands
scan_x = (pin_centre("scan_in")[0] + pin_centre("scan_out")[0]) // 2


def band(inst):
    return min(bands - 1, int((centre(inst)[1] - core.yMin()) / band_height))


# Keep the flops behind each other clock gate together
# A gate's branch of the tree can arrive 80 ps apart from its neighbours' at the fast corner,
# so a chain that crossed between branches at every link would need hold buffers on most of them.
def nearest_gate(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if not drivers:
            return None
        if drivers[0].getMaster().getName().startswith("ICG"):
            return drivers[0].getName()
        clock_input = drivers[0].findITerm("A")
        net = clock_input.getNet() if clock_input else None
    return None


units = {}
for inst in banded_flops:
    units.setdefault(nearest_gate(inst) or inst.getName(), []).append(inst)
unit_list = []
for members in units.values():
    x = sum(centre(inst)[0] for inst in members) // len(members)
    y = sum(centre(inst)[1] for inst in members) // len(members)
    members = sorted(members, key=lambda inst: (band(inst), centre(inst)[0] * (1 if band(inst) % 2 else -1)))
    unit_list.append(((x, y), members))
groups = sum(1 for _, members in unit_list if len(members) > 1)
print(f"Scan units {len(unit_list)}, of which {groups} are groups behind a clock gate")


def unit_band(unit):
    return min(bands - 1, int((unit[0][1] - core.yMin()) / band_height))


# Order the west half upwards and the east half downwards
# Even bands run towards the scan pins' x and odd bands away from it, so both halves meet
# near that x at the bottom and at the top.
west = [unit for unit in unit_list if unit[0][0] < scan_x]
east = [unit for unit in unit_list if unit[0][0] >= scan_x]
order = []
for index in range(bands):
    members = sorted((unit for unit in west if unit_band(unit) == index), key=lambda unit: unit[0][0])
    for unit in (members[::-1] if index % 2 == 0 else members):
        order += unit[1]
for index in reversed(range(bands)):
    members = sorted((unit for unit in east if unit_band(unit) == index), key=lambda unit: unit[0][0])
    for unit in (members[::-1] if index % 2 == 0 else members):
        order += unit[1]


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

# Order the gated groups ahead of the banded flops
links = []
for gate, members in gated_groups:
    members = sorted(members, key=lambda inst: (band(inst), centre(inst)[0]))
    links += [(inst, "SI", "QN") for inst in members]
    print(f"Scan group of {len(members)} flops behind {gate} ahead of the rest")
links += [(inst, "SI", "QN") for inst in order]

# Connect each link's input to the output of the one before
wire = 0
previous = port_buffer
inversions = 0
for inst, data_pin, output_pin in links:
    inst.findITerm(data_pin).connect(chain_net)
    wire += abs(centre(inst)[0] - centre(previous)[0]) + abs(centre(inst)[1] - centre(previous)[1])
    output = inst.findITerm(output_pin)
    chain_net = output.getNet()
    if chain_net is None:
        chain_net = odb.dbNet_create(block, f"{inst.getName()}_scan_out")
        output.connect(chain_net)
    if output_pin == "QN":
        inversions += 1
    previous = inst

# Close the chain on the scan output port, or on the pin that the settings name
# Every SDFH stores its scan input and gives it inverted on QN, so a chain with an odd count
# ends on an inverter. A flushed pattern then leaves the end as it entered scan_in.
inverting = inversions % 2 == 1
end_pin = setting(design, "scan_chain_end")
if end_pin:
    inst_name, pin_name = end_pin.rsplit("/", 1)
    end_iterm = block.findInst(inst_name).findITerm(pin_name)
    old_net = end_iterm.getNet()
    end_iterm.disconnect()

    # Remove the input buffer that fed the pin from the port, now without a load
    if old_net is not None and not [iterm for iterm in old_net.getITerms() if iterm.getIoType() == "INPUT"]:
        for iterm in list(old_net.getITerms()):
            if iterm.getInst().getMaster().getName().startswith("BUF"):
                odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(old_net)
    driver = odb.dbInst_create(block, db.findMaster("INVx2_ASAP7_75t_R" if inverting else "BUFx2_ASAP7_75t_R"),
                               "scan_end_driver")
    end_net = odb.dbNet_create(block, "scan_end")
    driver.findITerm("Y").connect(end_net)
    end_iterm.connect(end_net)
    box = end_iterm.getBBox()
    driver.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    driver.setPlacementStatus("PLACED")
    end_name = end_pin
else:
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
    driver.swapMaster(db.findMaster("INVx2_ASAP7_75t_R" if inverting else "BUFx2_ASAP7_75t_R"))
    end_name = "scan_out"
driver.findITerm("A").connect(chain_net)
wire += abs(centre(driver)[0] - centre(previous)[0]) + abs(centre(driver)[1] - centre(previous)[1])
print(f"Scan chain scan_in to {end_name}: {len(scan_flops)} flops in {bands} bands, "
      f"{wire / dbu:.0f} um between cells, end driven by {driver.getMaster().getName()}")

# Walk the chain again and count the inversions
# A hardened block passes the chain from its scan_in to its scan_out, with its own flops
# counted and flushed at its own level.
net = block.findBTerm("scan_in").getNet()
inversions = 0
length = 0
seen = set()
while not any(term.getName() == "scan_out" for term in net.getBTerms()):
    inputs = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    loads = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("SI", "scan_in")
]
    if not loads:
        loads = [iterm for iterm in inputs if iterm.getInst() in (port_buffer, driver)]
    if not loads:
        loads = [iterm for iterm in inputs if iterm.getInst().getMaster().getName().startswith(("BUF", "INV"))]
    if len(loads) != 1 or loads[0].getInst().getName() in seen:
        raise SystemExit(f"The chain breaks at net {net.getName()}")
    inst = loads[0].getInst()
    seen.add(inst.getName())
    if inst.getMaster().getName().startswith(("SDF", "INV")):
        inversions += 1
    if inst.getMaster().getName().startswith("SDF"):
        length += 1
    if inst.getMaster().isBlock():
        net = inst.findITerm("scan_out").getNet()
    else:
        net = next(iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT").getNet()
    if net is None:
        raise SystemExit(f"The chain ends unconnected after {inst.getName()}")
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
