# Change A on the routed slice

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from edit import Edit, driver, signal_pins

base_path, out_path = sys.argv[1:3]
edit = Edit(base_path)
block = edit.block
find, centre, distance = edit.find, edit.centre, edit.distance


# Trace the ready flop's D pin to the AND of the ready terms, through any buffers that placement put there
ready_flop = find("pay_ready$_DFF_P_")
ready_and = driver(ready_flop.findITerm("D").getNet())
while ready_and is not None and ready_and.getMaster().getName().startswith("BUF"):
    ready_and = driver(signal_pins(ready_and, "INPUT")[0].getNet())
if ready_and is None or not ready_and.getMaster().getName().startswith("AND"):
    raise SystemExit("The D pin of pay_ready is not driven by an AND")
print(f"Ready AND {ready_and.getName()} ({ready_and.getMaster().getName()}) at {centre(ready_and)[0]:.2f}, "
      f"{centre(ready_and)[1]:.2f} um")


# Find the AND input that buffers and inverters carry from the reset flop
# The flop's QN is the active-high reset, so the input carries its inverse only after an odd
# number of inverters.
def reset_source(iterm):
    net = iterm.getNet()
    inversions = 0
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if source.getName() == "reset_n$_DFF_P_":
            return net, inversions
        kind = source.getMaster().getName()
        if not kind.startswith(("BUF", "INV")):
            return None
        inversions += kind.startswith("INV")
        net = signal_pins(source, "INPUT")[0].getNet()
    return None


reset_pins = [(iterm, reset_source(iterm)) for iterm in signal_pins(ready_and, "INPUT")]
reset_pins = [(iterm, found) for iterm, found in reset_pins if found is not None]
if len(reset_pins) != 1:
    raise SystemExit(f"Expected one AND input from reset_n$_DFF_P_, found {len(reset_pins)}")
reset_pin, (_, inversions) = reset_pins[0]
if inversions % 2 == 0:
    raise SystemExit(f"{ready_and.getName()}/{reset_pin.getMTerm().getName()} carries the reset, not its inverse")
reset_net = reset_pin.getNet()
print(f"Inverted reset {reset_net.getName()} on pin {reset_pin.getMTerm().getName()}, {inversions} inverters from the flop")


# Take the active-high reset from the input of the inverter that drives the AND's reset pin
# Placement may buffer the inverted reset on its way to the AND (place1474 in run 033's slice).
reset_inverter = driver(reset_net)
while reset_inverter.getMaster().getName().startswith("BUF"):
    reset_inverter = driver(signal_pins(reset_inverter, "INPUT")[0].getNet())
if not reset_inverter.getMaster().getName().startswith("INV"):
    raise SystemExit(f"{reset_net.getName()} is driven by {reset_inverter.getName()}, not an inverter")
reset_high = signal_pins(reset_inverter, "INPUT")[0].getNet()
print(f"Reset {reset_high.getName()} at the input of {reset_inverter.getName()}")


# Take the inverted outputs of the carried and kept flops, adding a net where QN has none
def inverted_output(name):
    flop = find(name)
    pin = flop.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, re.sub(r"\W+", "_", name.split("$")[0]).strip("_") + "_n")
        pin.connect(net)
        print(f"Joined {name}/QN to new net {net.getName()}")
    print(f"Flop {name} at {centre(flop)[0]:.2f}, {centre(flop)[1]:.2f} um, QN on {net.getName()}")
    return net


level2_n = inverted_output("level\\[2\\]$_SDFF_PN0_")
level3_n = inverted_output("level\\[3\\]$_SDFF_PN0_")
level4_n = inverted_output("level\\[4\\]$_SDFF_PN0_")
edge_n = inverted_output("edge_seen$_SDFF_PN0_")


# Pick the nearest spare group with a free NOR2, NAND2, INV and AOI21
kinds = ("nor2", "nand2", "inv", "aoi21")
choices = []
for group in edit.groups:
    cells = [edit.free_cell(group, kind) for kind in kinds]
    if all(cells):
        choices.append((sum(distance(ready_and, cell) for cell in cells), group, cells))
if not choices:
    raise SystemExit("No spare group has a free NOR2, NAND2, INV and AOI21")
_, group, cells = min(choices, key=lambda choice: choice[0])
nor, nand, inv, aoi = cells
print(f"Spare group {group}: " + ", ".join(f"{cell.getName()} {distance(ready_and, cell):.1f} um" for cell in cells)
      + " from the AND")

# Rewire
# The spares are dont_touch, which OpenDB enforces on every connection, so it is lifted for
# the edit and set again.
for inst in cells:
    inst.setDoNotTouch(False)

edit.cut(reset_pin)
for inst in cells:
    for iterm in signal_pins(inst, "INPUT"):
        edit.cut(iterm)

# Decode level[4:2] == 1 at a page edge
edit.join(nor.findITerm("A"), level2_n)
edit.join(nor.findITerm("B"), edge_n)
edge_and_level2 = edit.new_net("edge_pause_edge", nor.findITerm("Y"))
edit.join(nand.findITerm("A"), level4_n)
edit.join(nand.findITerm("B"), level3_n)
above = edit.new_net("edge_pause_above", nand.findITerm("Y"))
edit.join(inv.findITerm("A"), above)
below = edit.new_net("edge_pause_below", inv.findITerm("Y"))

# Drop the ready AND's reset input in reset or in the pause
edit.join(aoi.findITerm("A1"), edge_and_level2)
edit.join(aoi.findITerm("A2"), below)
edit.join(aoi.findITerm("B"), reset_high)
ready_allowed = edit.new_net("edge_pause_or_reset_n", aoi.findITerm("Y"))
edit.join(reset_pin, ready_allowed)

for inst in cells:
    inst.setDoNotTouch(True)

edit.write(out_path, "Change A: 4 spare gates")
