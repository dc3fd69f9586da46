# Change B on the routed top

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from edit import Edit, driver, signal_pins

base_path, out_path = sys.argv[1:3]
slices = 4
edit = Edit(base_path)
block = edit.block
centre, distance = edit.centre, edit.distance


def register(name, index):
    return edit.find_matching(rf"u_regs/{name}\\\[{index}\\\]\$\w+")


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
# A group holds one AOI21, so each slice takes another group.
used = set()
for index, parts in enumerate(slice_parts):
    choices = []
    for group in edit.groups:
        cells = [edit.free_cell(group, kind) for kind in ("aoi21", "nor2", "inv")]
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
for index, parts in enumerate(slice_parts):
    aoi, nor, inv = parts["cells"]
    flag_d = parts["flag"].findITerm("D")
    reset_net = min(reset_nets, key=lambda net: distance(driver(net), aoi))
    for inst in parts["cells"]:
        inst.setDoNotTouch(False)

    # Set term with the reset applied, OR-ed into the flag's next value
    for inst in parts["cells"]:
        for iterm in signal_pins(inst, "INPUT"):
            edit.cut(iterm)
    edit.cut(flag_d)
    edit.join(aoi.findITerm("A1"), parts["seen_n"])
    edit.join(aoi.findITerm("A2"), parts["parked_n"])
    edit.join(aoi.findITerm("B"), reset_net)
    escape_set = edit.new_net(f"u_regs/escape_set_{index}", aoi.findITerm("Y"))
    edit.join(nor.findITerm("A"), parts["next"])
    edit.join(nor.findITerm("B"), escape_set)
    next_n = edit.new_net(f"u_regs/escape_next_n_{index}", nor.findITerm("Y"))
    edit.join(inv.findITerm("A"), next_n)
    next_value = edit.new_net(f"u_regs/escape_next_{index}", inv.findITerm("Y"))
    edit.join(flag_d, next_value)

    for inst in parts["cells"]:
        inst.setDoNotTouch(True)

edit.write(out_path, f"Change B: {3 * slices} spare gates in {len(used)} groups")
