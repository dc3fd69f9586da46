# Netlist edits on a routed database

import re

import odb
from openroad import Design, Tech


def placed(inst):
    return inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()


def signal_pins(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == io_type]


def driver(net):
    outputs = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if outputs else None


class Edit:
    """A routed database whose cells stay as they are while its spares are rewired."""

    def __init__(self, path):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(path)
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.before = {inst.getName(): placed(inst) for inst in self.block.getInsts()}
        self.touched = {}
        self.cuts = 0
        self.joins = 0
        print(f"Read {path}")

        # Group the spare cells by their group number and kind
        self.groups = {}
        for inst in self.block.getInsts():
            match = re.fullmatch(r"spare_(\d+)_([a-z]+\d*)_(\d+)", inst.getName())
            if match:
                self.groups.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(inst)

    def find(self, name):
        inst = self.block.findInst(name)
        if inst is None:
            raise SystemExit(f"Instance not found: {name}")
        return inst

    def find_matching(self, pattern):
        found = [inst for inst in self.block.getInsts() if re.fullmatch(pattern, inst.getName())]
        if len(found) != 1:
            raise SystemExit(f"Expected one instance matching {pattern}, found {len(found)}")
        return found[0]

    def centre(self, inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2 / self.dbu, (box.yMin() + box.yMax()) / 2 / self.dbu

    def distance(self, first, second):
        (x0, y0), (x1, y1) = self.centre(first), self.centre(second)
        return abs(x0 - x1) + abs(y0 - y1)

    # A spare is free while every input sits on its group's tie net and its output drives nothing
    def free(self, inst, group):
        low = rf"spare_{group}_low(_\d+)?"
        return (all(iterm.getNet() is not None and re.fullmatch(low, iterm.getNet().getName())
                    for iterm in signal_pins(inst, "INPUT"))
                and all(iterm.getNet() is None for iterm in signal_pins(inst, "OUTPUT")))

    def free_cell(self, group, kind):
        cells = sorted(self.groups[group].get(kind, []), key=lambda inst: inst.getName())
        return next((inst for inst in cells if self.free(inst, group)), None)

    def cut(self, iterm):
        net = iterm.getNet()
        iterm.disconnect()
        self.touched[net.getName()] = net
        self.cuts += 1
        print(f"Cut {iterm.getInst().getName()}/{iterm.getMTerm().getName()} off {net.getName()}")

    def join(self, iterm, net):
        iterm.connect(net)
        self.touched[net.getName()] = net
        self.joins += 1
        print(f"Joined {iterm.getInst().getName()}/{iterm.getMTerm().getName()} to {net.getName()}")

    def new_net(self, name, output):
        if self.block.findNet(name) is not None or self.block.findInst(name) is not None:
            raise SystemExit(f"Name {name} is taken already")
        net = odb.dbNet_create(self.block, name)
        output.connect(net)
        self.touched[name] = net
        print(f"Drove new net {name} from {output.getInst().getName()}/{output.getMTerm().getName()}")
        return net

    # Check that no cell was added, removed, resized or moved, and write the database and the
    # list of nets to route
    def write(self, out_path, summary):
        after = {inst.getName(): placed(inst) for inst in self.block.getInsts()}
        changed = sorted(name for name in set(self.before) | set(after) if self.before.get(name) != after.get(name))
        if changed:
            raise SystemExit(f"{len(changed)} cells changed, first {changed[0]}")
        print(f"{summary}, {self.cuts} cuts, {self.joins} joins, {len(self.touched)} nets to route, "
              f"{len(after)} instances as before")
        nets_path = re.sub(r"\.odb$", "", out_path) + ".nets"
        self.design.writeDb(out_path)
        with open(nets_path, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(self.touched)))
        print(f"Wrote {out_path} and {nets_path}")
