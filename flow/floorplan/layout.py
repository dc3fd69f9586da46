# Floorplan procedures on OpenDB

import os
import re

import odb
from openroad import Design, Tech


def open_design(stage_in):
    # Keep the technology object alive with the design, or the session crashes
    global tech
    tech = Tech()
    design = Design(tech)
    design.readDb(stage_in)
    tcl(design, "source flow/platform.tcl")
    tcl(design, f"source flow/settings/{os.environ['LEVEL']}.tcl")
    return design


def tcl(design, command):
    return design.evalTclString(command)


def setting(design, name):
    return tcl(design, f"set {name}")


def number(design, name):
    return float(setting(design, name))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ports(block, pattern):
    """Block terminals whose names match the pattern, in bit order."""
    found = [term.getName() for term in block.getBTerms()
             if re.fullmatch(pattern, term.getName())
             and term.getSigType() not in ("POWER", "GROUND")]
    return sorted(found, key=natural_key)


def macros(block, master_pattern):
    return sorted((inst for inst in block.getInsts()
                   if inst.getMaster().isBlock()
                   and re.fullmatch(master_pattern, inst.getMaster().getName())),
                  key=lambda inst: inst.getName())


def cell_area_um2(design, scan_twins):
    """Standard-cell area with each plain flop counted at its scan twin's size."""
    block = design.getBlock()
    tech = design.getTech().getDB().getTech()
    dbu = tech.getDbUnitsPerMicron()
    libs = design.getDb().getLibs()
    masters = {master.getName(): master for lib in libs for master in lib.getMasters()}
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        twin = scan_twins(master.getName())
        if twin in masters:
            master = masters[twin]
        area += master.getWidth() * master.getHeight() / dbu / dbu
    return area


def macro_area_um2(block, dbu):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
               for inst in block.getInsts() if inst.getMaster().isBlock())


def scan_twin(name):
    """SDFH for a rising-edge QN flop, SDFL for a falling-edge one."""
    match = re.fullmatch(r"DFF([HL])QN(x\d)_ASAP7_75t_(\w+)", name)
    if not match:
        return None
    edge, drive, flavour = match.groups()
    return f"SDF{edge}{drive}_ASAP7_75t_{flavour}"


def place_pin_row(design, names, layer, along, edge_at, start, pitch):
    """Place pins in order on an edge at edge_at (um), along x or y from start at a fixed pitch."""
    width = 0.024 if layer in ("M4", "M5") else 0.032
    length = 0.240
    position = start
    for name in names:
        if along == "x":
            location = (position, edge_at)
            size = (width, length)
        else:
            location = (edge_at, position)
            size = (length, width)
        tcl(design, f"place_pin -pin_name {{{name}}} -layer {layer} "
                    f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                    f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
        position += pitch
    return position


def pins_inside_die(block):
    """Shift each pin shape inside the die and centre it on a track, and return the count moved."""
    # place_pin centres a shape on the location that it is given, and the routing check wants every
    # pin inside the die. The router reached the east pins, which lay between M4 tracks, only while
    # they stuck out of the die. A hardened block's abstract is written from its placement for the
    # top, so the pins must take their last place here.
    die = block.getDieArea()
    moved = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in list(pin.getBoxes()):
                layer = box.getTechLayer()
                grid = block.findTrackGrid(layer)
                dx = max(0, die.xMin() - box.xMin()) - max(0, box.xMax() - die.xMax())
                dy = max(0, die.yMin() - box.yMin()) - max(0, box.yMax() - die.yMax())
                centre_x = (box.xMin() + box.xMax()) // 2
                centre_y = (box.yMin() + box.yMax()) // 2
                if layer.getDirection() == "HORIZONTAL":
                    dy += min(grid.getGridY(), key=lambda line: abs(line - centre_y)) - centre_y
                else:
                    dx += min(grid.getGridX(), key=lambda line: abs(line - centre_x)) - centre_x
                if dx == 0 and dy == 0:
                    continue
                corners = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
                status = pin.getPlacementStatus()
                odb.dbBox_destroy(box)
                odb.dbBox_create(pin, layer, *corners)
                pin.setPlacementStatus(status)
                moved += 1
    return moved


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    steps = int(value / grid + 0.999999)
    return round(steps * grid, 4)
