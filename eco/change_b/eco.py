# Change B on the routed top

import re
import sys

import odb
from openroad import Design, Tech

base_path, out_path = sys.argv[1:3]
nets_path = re.sub(r"\.odb$", "", out_path) + ".nets"
slices = 4

tech = Tech()
design = Design(tech)
design.readDb(base_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"Read {base_path}")


def placed(inst):
    return inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()


before = {inst.getName(): placed(inst) for inst in block.getInsts()}


def find(pattern):
    found = [inst for inst in block.getInsts() if re.fullmatch(pattern, inst.getName())]
    if len(found) != 1:
        raise SystemExit(f"Expected one instance matching {pattern}, found {len(found)}")
    return found[0]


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


def register(name, index):
    return find(rf"u_regs/{name}\\\[{index}\\\]\$\w+")


# Find the flags, their event flops and the nets they read
# Every flop here is an SDFHx1 with QN alone, so the flags' D pins take the true next value and
# the event flops give their inverted values, which the AOI21 wants.
slice_parts = []
for index in range(slices):
    flag = register("escape_flag", index)
    seen = register("esc_seen", index)
    parked = register("counter_parked", index)
    parts = {"flag": flag, "seen_n": seen.findITerm("QN").getNet(), "parked_n": parked.findITerm("QN").getNet(),
             "events": (seen, parked), "next": flag.findITerm("D").getNet()}
    for key in ("seen_n", "parked_n", "next"):
        if parts[key] is None:
            raise SystemExit(f"Slice {index}: no {key} net")
    slice_parts.append(parts)
    print(f"Slice {index}: flag {flag.getName()} at {centre(flag)[0]:.1f}, {centre(flag)[1]:.1f} um, "
          f"D on {parts['next'].getName()}, events on {parts['seen_n'].getName()} and {parts['parked_n'].getName()}")


# Collect cfg_reset and its copies behind buffers
def buffered_copies(net):
    copies = [net]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            copies += buffered_copies(signal_pins(inst, "OUTPUT")[0].getNet())
    return copies


reset_root = block.findNet("cfg_reset")
if reset_root is None:
    raise SystemExit("Net cfg_reset not found")
reset_nets = buffered_copies(reset_root)
print(f"cfg_reset on {len(reset_nets)} nets")

# Take one spare group for each slice, the nearest to its flag and both event flops
# A spare is free while every input sits on its group's tie net and its output drives nothing.
# A group holds one AOI21, so each slice takes another group.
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


def free_cell(group, kind):
    cells = sorted(groups[group].get(kind, []), key=lambda inst: inst.getName())
    return next((inst for inst in cells if free(inst, group)), None)


used = set()
for index, parts in enumerate(slice_parts):
    choices = []
    for group in groups:
        cells = [free_cell(group, kind) for kind in ("aoi21", "nor2", "inv")]
        if group in used or None in cells:
            continue
        aoi, nor, inv = cells
        cost = (sum(distance(aoi, event) for event in parts["events"])
                + distance(nor, parts["flag"]) + distance(inv, parts["flag"]))
        choices.append((cost, group, cells))
    if not choices:
        raise SystemExit(f"Slice {index}: no spare group with a free AOI21, NOR2 and INV")
    cost, group, cells = min(choices, key=lambda choice: choice[0])
    used.add(group)
    parts["group"], parts["cells"] = group, cells
    print(f"Slice {index}: spare group {group}, {cost:.1f} um from the flag and event flops to its gates")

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
    if block.findNet(name) is not None or block.findInst(name) is not None:
        raise SystemExit(f"Name {name} is taken already")
    net = odb.dbNet_create(block, name)
    output.connect(net)
    touched[name] = net
    print(f"Drove new net {name} from {output.getInst().getName()}/{output.getMTerm().getName()}")
    return net


for index, parts in enumerate(slice_parts):
    aoi, nor, inv = parts["cells"]
    flag_d = parts["flag"].findITerm("D")
    reset_net = min(reset_nets, key=lambda net: distance(driver(net), aoi))
    for inst in parts["cells"]:
        inst.setDoNotTouch(False)

    # Set term with the reset applied, OR-ed into the flag's next value
    for inst in parts["cells"]:
        for iterm in signal_pins(inst, "INPUT"):
            cut(iterm)
    cut(flag_d)
    join(aoi.findITerm("A1"), parts["seen_n"])
    join(aoi.findITerm("A2"), parts["parked_n"])
    join(aoi.findITerm("B"), reset_net)
    escape_set = new_net(f"u_regs/escape_set_{index}", aoi.findITerm("Y"))
    join(nor.findITerm("A"), parts["next"])
    join(nor.findITerm("B"), escape_set)
    next_n = new_net(f"u_regs/escape_next_n_{index}", nor.findITerm("Y"))
    join(inv.findITerm("A"), next_n)
    next_value = new_net(f"u_regs/escape_next_{index}", inv.findITerm("Y"))
    join(flag_d, next_value)

    for inst in parts["cells"]:
        inst.setDoNotTouch(True)

# Check that no cell was added, removed, resized or moved
after = {inst.getName(): placed(inst) for inst in block.getInsts()}
changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
if changed:
    raise SystemExit(f"{len(changed)} cells changed, first {changed[0]}")
print(f"Change B: {3 * slices} spare gates in {len(used)} groups, {cuts} cuts, {joins} joins, "
      f"{len(touched)} nets to route, {len(after)} instances as before")

design.writeDb(out_path)
with open(nets_path, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(touched)))
print(f"Wrote {out_path} and {nets_path}")
