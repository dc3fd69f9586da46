# Change A on the routed slice

import re
import sys

import odb
from openroad import Design, Tech

base_path, out_path = sys.argv[1:3]
nets_path = re.sub(r"\.odb$", "", out_path) + ".nets"

tech = Tech()
design = Design(tech)
design.readDb(base_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"Read {base_path}")


def placed(inst):
    return inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()


before = {inst.getName(): placed(inst) for inst in block.getInsts()}


def find(name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"Instance not found: {name}")
    return inst


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(first, second):
    (x0, y0), (x1, y1) = centre(first), centre(second)
    return abs(x0 - x1) + abs(y0 - y1)


def driver(net):
    outputs = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if outputs else None


def signal_pins(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io_type]


# Trace the ready flop's D pin to the AND of the ready terms
ready_flop = find("pay_ready$_SDFF_PN0_")
ready_and = driver(ready_flop.findITerm("D").getNet())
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
# A spare is free while every input sits on its group's tie net and its output drives nothing.
groups = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\d+)_([a-z]+\d*)_(\d+)", inst.getName())
    if match:
        groups.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(inst)


def free(inst, group):
    low = f"spare_{group}_low"
    inputs = signal_pins(inst, "INPUT")
    outputs = signal_pins(inst, "OUTPUT")
    return (all(iterm.getNet() is not None and iterm.getNet().getName() == low for iterm in inputs)
            and all(iterm.getNet() is None for iterm in outputs))


choices = []
for group, kinds in groups.items():
    oai = [inst for inst in sorted(kinds.get("oai21", []), key=lambda inst: inst.getName()) if free(inst, group)]
    inv = [inst for inst in sorted(kinds.get("inv", []), key=lambda inst: inst.getName()) if free(inst, group)]
    if oai and inv:
        choices.append((distance(ready_and, oai[0]) + distance(ready_and, inv[0]), group, oai[0], inv[0]))
if not choices:
    raise SystemExit("No spare group has a free OAI21 and INV")
_, group, oai, inv = min(choices, key=lambda choice: choice[0])
print(f"Spare group {group}: {oai.getName()} {distance(ready_and, oai):.1f} um and "
      f"{inv.getName()} {distance(ready_and, inv):.1f} um from the AND")

# Rewire
# The spares are dont_touch, which OpenDB enforces on every connection, so it is lifted for
# the edit and set again.
touched = {}
cuts = 0
joins = 0


def cut(iterm):
    global cuts
    net = iterm.getNet()
    iterm.disconnect()
    touched[net.getName()] = net
    cuts += 1
    print(f"Cut {iterm.getInst().getName()}/{iterm.getMTerm().getName()} off {net.getName()}")


def join(iterm, net):
    global joins
    iterm.connect(net)
    touched[net.getName()] = net
    joins += 1
    print(f"Joined {iterm.getInst().getName()}/{iterm.getMTerm().getName()} to {net.getName()}")


def new_net(name, output):
    if block.findNet(name) is not None:
        raise SystemExit(f"Net {name} exists already")
    net = odb.dbNet_create(block, name)
    output.connect(net)
    touched[name] = net
    print(f"Drove new net {name} from {output.getInst().getName()}/{output.getMTerm().getName()}")
    return net


for inst in (oai, inv):
    inst.setDoNotTouch(False)

cut(reset_pin)
for iterm in signal_pins(oai, "INPUT") + signal_pins(inv, "INPUT"):
    cut(iterm)

join(oai.findITerm("A1"), level_n)
join(oai.findITerm("A2"), edge_n)
join(oai.findITerm("B"), reset_net)
pause_or_reset = new_net("edge_pause_or_reset", oai.findITerm("Y"))
join(inv.findITerm("A"), pause_or_reset)
ready_allowed = new_net("edge_pause_or_reset_n", inv.findITerm("Y"))
join(reset_pin, ready_allowed)

for inst in (oai, inv):
    inst.setDoNotTouch(True)

# Check that no cell was added, removed, resized or moved
after = {inst.getName(): placed(inst) for inst in block.getInsts()}
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
if changed:
    raise SystemExit(f"{len(changed)} cells changed, first {changed[0]}")
print(f"Change A: 2 spare gates, {cuts} cuts, {joins} joins, {len(touched)} nets to route, "
      f"{len(after)} instances as before")

design.writeDb(out_path)
with open(nets_path, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(touched)))
print(f"Wrote {out_path} and {nets_path}")
