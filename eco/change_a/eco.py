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


# Take the inverted outputs of the carried flops, adding a net where QN has none
def inverted_output(name):
    flop = find(name)
    pin = flop.findITerm("QN")
    net = pin.getNet()
    if net is None:
        net = odb.dbNet_create(block, re.sub(r"\W+", "_", name.split("$")[0]).strip("_") + "_n")
        pin.connect(net)
        print(f"Joined {name}/QN to new net {net.getName()}")
    print(f"Carried flop {name} at {centre(flop)[0]:.2f}, {centre(flop)[1]:.2f} um, QN on {net.getName()}")
    return net


level_n = inverted_output("level\\[2\\]$_SDFF_PN0_")
edge_n = inverted_output("edge_seen$_SDFF_PN0_")


# Pick the nearest spare group with a free OAI21 and a free INV
choices = []
for group in edit.groups:
    oai, inv = edit.free_cell(group, "oai21"), edit.free_cell(group, "inv")
    if oai and inv:
        choices.append((distance(ready_and, oai) + distance(ready_and, inv), group, oai, inv))
if not choices:
    raise SystemExit("No spare group has a free OAI21 and INV")
_, group, oai, inv = min(choices, key=lambda choice: choice[0])
print(f"Spare group {group}: {oai.getName()} {distance(ready_and, oai):.1f} um and "
      f"{inv.getName()} {distance(ready_and, inv):.1f} um from the AND")

# Rewire
# The spares are dont_touch, which OpenDB enforces on every connection, so it is lifted for
# the edit and set again.
for inst in (oai, inv):
    inst.setDoNotTouch(False)

edit.cut(reset_pin)
for iterm in signal_pins(oai, "INPUT") + signal_pins(inv, "INPUT"):
    edit.cut(iterm)

edit.join(oai.findITerm("A1"), level_n)
edit.join(oai.findITerm("A2"), edge_n)
edit.join(oai.findITerm("B"), reset_net)
pause_or_reset = edit.new_net("edge_pause_or_reset", oai.findITerm("Y"))
edit.join(inv.findITerm("A"), pause_or_reset)
ready_allowed = edit.new_net("edge_pause_or_reset_n", inv.findITerm("Y"))
edit.join(reset_pin, ready_allowed)

for inst in (oai, inv):
    inst.setDoNotTouch(True)

edit.write(out_path, "Change A: 2 spare gates")
