# Floorplan and scan target check

import argparse
import collections
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# Top channels, from the specification's floorplan targets
CHANNEL_LIMIT_UM = 12.0

# A strip wider than twice the channel limit holds rows of the top's own logic
REGION_WIDTH_UM = 2 * CHANNEL_LIMIT_UM

# Utilization tolerance in points when the flow settings state none
DEFAULT_UTILIZATION_TOLERANCE = 1.0

# Pin groups and the die edge that each must sit on
PIN_RULES = {
    "rxe_slice": [
        ("pay_", r"pay_.*", "east", "north"),
        ("hw_", r"hw_.*", "south", None),
        ("ctx_", r"ctx_.*", "south", None),
        ("done_", r"done_.*", "south", None),
        ("esc_", r"esc_.*", "south", None),
    ],
    "rxe_top": [
        ("pay0_", r"pay0_.*", "notch west", None),
        ("pay1_", r"pay1_.*", "notch west", None),
        ("pay2_", r"pay2_.*", "notch south", None),
        ("pay3_", r"pay3_.*", "notch south", None),
        ("m_axi_", r"m_axi_.*", "south", None),
        ("cpl_", r"cpl_.*", "south", None),
        ("s_axil_", r"s_axil_.*", "west", None),
    ],
}

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"SDF[HL]")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)")

DIRECTIONS = ("north", "south", "east", "west")
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}


class Report:
    def __init__(self, level):
        self.level = level
        self.counts = collections.Counter()

    def item(self, status, name, text, details=()):
        print(f"{status} {name}: {text}", flush=True)
        for line in details:
            print(f"    {line}", flush=True)
        self.counts[status] += 1

    def summary(self):
        line = f"{self.level}: {self.counts['PASS']} passed, {self.counts['FAIL']} failed"
        if self.counts["SKIP"]:
            line += f", {self.counts['SKIP']} skipped"
        print(line, flush=True)
        return self.counts["FAIL"] == 0


class Settings:
    """Flow settings of one level, read in a Tcl interpreter of their own."""

    def __init__(self, design, path, name):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no flow settings at {path}")
        self.design = design
        self.interp = name
        design.evalTclString(f"interp create {name}")
        design.evalTclString(f"{name} eval {{source {{{path}}}}}")

    def get(self, variable):
        if self.design.evalTclString(f"{self.interp} eval {{info exists {variable}}}") != "1":
            return None
        return self.design.evalTclString(f"{self.interp} eval {{set {variable}}}")

    def number(self, variable):
        value = self.get(variable)
        if value is None:
            raise KeyError(f"the flow settings do not set {variable}")
        return float(value)

    def names(self, variable):
        value = self.get(variable)
        return value.split() if value else []


class Rect:
    def __init__(self, x0, y0, x1, y1, name=""):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.name = name

    @classmethod
    def of(cls, box, name=""):
        return cls(box.xMin(), box.yMin(), box.xMax(), box.yMax(), name)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def grown(self, margin):
        return Rect(self.x0 - margin, self.y0 - margin, self.x1 + margin, self.y1 + margin, self.name)

    def overlaps(self, other):
        return (self.x0 < other.x1 and other.x0 < self.x1
                and self.y0 < other.y1 and other.y0 < self.y1)

    def clearance(self, other):
        dx = max(0, other.x0 - self.x1, self.x0 - other.x1)
        dy = max(0, other.y0 - self.y1, self.y0 - other.y1)
        return max(dx, dy)

    def side(self, direction):
        """Depth of the side facing the direction and its span, in the direction's frame."""
        if direction == "north":
            return self.y1, (self.x0, self.x1)
        if direction == "south":
            return -self.y0, (self.x0, self.x1)
        if direction == "east":
            return self.x1, (self.y0, self.y1)
        return -self.x0, (self.y0, self.y1)


class Outline:
    """Rectilinear die outline with its edges named by the side they bound."""

    def __init__(self, points):
        if points[0] == points[-1]:
            points = points[:-1]
        self.points = points
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        self.box = Rect(min(xs), min(ys), max(xs), max(ys))
        self.edges = []
        for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
            if xa == xb:
                low, high = sorted((ya, yb))
                interior_west = self.inside(xa - 1, (low + high) / 2)
                if xa == self.box.x0:
                    name = "west"
                elif xa == self.box.x1:
                    name = "east"
                else:
                    name = "notch west" if interior_west else "notch east"
                self.edges.append(("vertical", xa, low, high, name, interior_west))
            else:
                low, high = sorted((xa, xb))
                interior_south = self.inside((low + high) / 2, ya - 1)
                if ya == self.box.y0:
                    name = "south"
                elif ya == self.box.y1:
                    name = "north"
                else:
                    name = "notch south" if interior_south else "notch north"
                self.edges.append(("horizontal", ya, low, high, name, interior_south))

    def inside(self, x, y):
        crossings = 0
        for (xa, ya), (xb, yb) in zip(self.points, self.points[1:] + self.points[:1]):
            if xa == xb and (ya > y) != (yb > y) and xa > x:
                crossings += 1
        return crossings % 2 == 1

    def notch_corners(self):
        return [(x, y) for x, y in self.points
                if self.box.x0 < x < self.box.x1 and self.box.y0 < y < self.box.y1]

    def edge_of(self, box):
        """Name of the outline edge that a pin box sits on, or None."""
        cx = (box.x0 + box.x1) / 2
        cy = (box.y0 + box.y1) / 2
        for kind, at, low, high, name, _ in self.edges:
            if kind == "vertical" and box.x0 <= at <= box.x1 and low <= cy <= high:
                return name
            if kind == "horizontal" and box.y0 <= at <= box.y1 and low <= cx <= high:
                return name
        return None

    def facing_edges(self, direction):
        """Outline edges across the direction, as (depth, span, name) in the direction's frame."""
        found = []
        for kind, at, low, high, name, _ in self.edges:
            if direction in ("north", "south") and kind == "horizontal":
                found.append((at if direction == "north" else -at, (low, high), name))
            if direction in ("east", "west") and kind == "vertical":
                found.append((at if direction == "east" else -at, (low, high), name))
        return found


def facing_gaps(rect, direction, blocks, outline, span=None):
    """Clear distances from one side of a rectangle to the nearest block or outline edge.

    Each part of the side's span is claimed by the nearest obstacle in front of it, so the
    result lists (distance, length, obstacle) for every stretch of the side.
    """
    front, side_span = rect.side(direction)
    span = span or side_span
    candidates = []
    for block in blocks:
        if block is rect:
            continue
        depth, block_span = block.side(OPPOSITE[direction])
        depth = -depth
        if depth >= front:
            candidates.append((depth - front, block_span, block.name))
    for depth, edge_span, name in outline.facing_edges(direction):
        if depth >= front:
            candidates.append((depth - front, edge_span, f"the {name} edge"))
    candidates.sort(key=lambda candidate: candidate[0])

    free = [span]
    gaps = []
    for distance, (low, high), name in candidates:
        remaining = []
        for start, end in free:
            cut_start, cut_end = max(start, low), min(end, high)
            if cut_start >= cut_end:
                remaining.append((start, end))
                continue
            gaps.append((distance, cut_end - cut_start, name))
            if start < cut_start:
                remaining.append((start, cut_start))
            if cut_end < end:
                remaining.append((cut_end, end))
        free = remaining
        if not free:
            break
    return gaps


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def polygon_area(points):
    total = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        total += xa * yb - xb * ya
    return abs(total) / 2


class Level:
    """One placed database with the settings and limits of its level."""

    def __init__(self, design, path, settings_path, limits_path, index):
        if not os.path.isfile(path):
            raise FileNotFoundError(f"no database at {path}")
        self.path = path
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.name = self.block.getName()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.settings = Settings(design, settings_path or f"flow/settings/{self.name}.tcl",
                                 f"settings{index}")
        limits_path = limits_path or f"signoff/{self.name}.limits.toml"
        with open(limits_path, "rb") as handle:
            self.limits = tomllib.load(handle)
        self.limits_path = limits_path

        self.outline = Outline([(point.getX(), point.getY())
                                for point in self.block.getDieAreaPolygon().getPoints()])
        self.blocks = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.hardened = set(self.settings.names("hardened_blocks"))
        self.cells = [inst for inst in self.block.getInsts()
                      if not inst.getMaster().isBlock()
                      and inst.getMaster().getType() != "CORE_SPACER"]

    def um(self, value):
        return value / self.dbu

    def placed(self, inst):
        return inst.getPlacementStatus() in ("PLACED", "LOCKED", "FIRM", "COVER")


# Utilization

def check_utilization(level, report):
    core_points = [(point.getX(), point.getY())
                   for point in level.block.getCoreAreaPolygon().getPoints()]
    core = polygon_area(core_points)
    if core <= 0:
        raise ValueError("the database has no core area")
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in level.cells)
    block_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in level.blocks)
    utilization = 100 * (cell_area + block_area) / core
    figures = (f"{utilization:.1f}% of a {core / level.dbu ** 2:.0f} um2 core "
               f"(cells and taps {cell_area / level.dbu ** 2:.0f} um2, "
               f"macros {block_area / level.dbu ** 2:.0f} um2)")

    # Report the top without a bound, since its target covers its own logic alone
    if level.hardened:
        hardened_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                            for inst in level.blocks if inst.getMaster().getName() in level.hardened)
        own = 100 * (cell_area + block_area - hardened_area) / (core - hardened_area)
        report.item("PASS", "utilization", f"{figures}, {own:.1f}% beside the hardened blocks, reported only")
        return

    target = 100 * level.settings.number("target_utilization")
    tolerance = level.settings.get("utilization_tolerance")
    if tolerance is None:
        tolerance = DEFAULT_UTILIZATION_TOLERANCE
        source = "the check's default, the settings state none"
    else:
        tolerance = float(tolerance)
        source = "from the settings"
    status = "PASS" if abs(utilization - target) <= tolerance else "FAIL"
    report.item(status, "utilization", f"{figures}, target {target:.0f}% within {tolerance:.1f} points ({source})")


# Keep-outs

def check_keepouts(level, report):
    halo = level.settings.number("macro_halo")
    margin = round(halo * level.dbu)
    expected = set(level.settings.names("macros")) | level.hardened
    present = {inst.getMaster().getName() for inst in level.blocks}
    missing = sorted(expected - present)
    if missing:
        report.item("FAIL", "keep-outs", f"macros named in the settings are missing: {' '.join(missing)}")
        return
    if not level.blocks:
        report.item("FAIL", "keep-outs", "the level has no macros to check")
        return

    rows = [Rect.of(row.getBBox(), row.getName()) for row in level.block.getRows()]
    placed_cells = [inst for inst in level.cells if level.placed(inst)]
    details = []
    failed = False
    for inst in sorted(level.blocks, key=lambda inst: inst.getName()):
        box = Rect.of(inst.getBBox(), inst.getName())
        zone = box.grown(margin)

        # Count rows and cells inside the halo
        row_hits = [row for row in rows if row.overlaps(zone)]
        cell_hits = [cell for cell in placed_cells if Rect.of(cell.getBBox()).overlaps(zone)]
        nearest = min((box.clearance(row) for row in rows), default=None)
        halo_object = inst.getHalo()
        blockages = [blockage for blockage in level.block.getBlockages()
                     if Rect.of(blockage.getBBox()).overlaps(zone)]
        means = ["rows cut back"]
        if halo_object is not None:
            means.append("instance halo")
        if blockages:
            means.append(f"{len(blockages)} blockages")
        nearest_text = "no rows" if nearest is None else f"nearest row {level.um(nearest):.2f} um"
        line = (f"{inst.getName()}: {nearest_text}, {len(row_hits)} rows and {len(cell_hits)} cells "
                f"inside the {halo:.1f} um halo ({', '.join(means)})")
        if row_hits or cell_hits:
            failed = True
            first = (row_hits + cell_hits)[0]
            line += f", first {first.name if isinstance(first, Rect) else first.getName()}"
        details.append(line)
    unplaced = len(level.cells) - len(placed_cells)
    text = f"{len(level.blocks)} macros with a {halo:.1f} um halo from the settings"
    if unplaced:
        text += f", {unplaced} cells not placed yet and not judged"
    report.item("FAIL" if failed else "PASS", "keep-outs", text, details)


# Pin sides

def check_pin_sides(level, report):
    rules = PIN_RULES.get(level.name)
    if rules is None:
        report.item("FAIL", "pin sides", f"no pin rules for a level named {level.name}")
        return
    corners = level.outline.notch_corners()
    box = level.outline.box
    details = []
    if corners:
        details.append("notch corner at " + ", ".join(f"({level.um(x):.2f}, {level.um(y):.2f}) um"
                                                      for x, y in corners))
    failed = False
    terms = [term for term in level.block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    for label, pattern, edge, part in rules:
        group = [term for term in terms if re.fullmatch(pattern, term.getName())]
        if not group:
            failed = True
            details.append(f"{label}: no such pins in the design")
            continue
        misplaced = []
        low, high = None, None
        for term in group:
            boxes = [Rect.of(shape) for pin in term.getBPins() for shape in pin.getBoxes()]
            placed = [pin for pin in term.getBPins() if pin.getPlacementStatus() != "NONE"]
            if not boxes or not placed:
                misplaced.append((term.getName(), "not placed"))
                continue
            pin_box = Rect(min(b.x0 for b in boxes), min(b.y0 for b in boxes),
                           max(b.x1 for b in boxes), max(b.y1 for b in boxes))
            found = level.outline.edge_of(pin_box)
            along = (pin_box.y0 + pin_box.y1) / 2 if found in ("east", "west", "notch west", "notch east") \
                else (pin_box.x0 + pin_box.x1) / 2
            if found != edge:
                misplaced.append((term.getName(), f"on the {found} edge" if found else "off the outline"))
                continue
            if part == "north" and along < (box.y0 + box.y1) / 2:
                misplaced.append((term.getName(), "in the south half"))
                continue
            low = along if low is None else min(low, along)
            high = along if high is None else max(high, along)
        where = f"the {edge} edge" + (" in its north half" if part == "north" else "")
        if misplaced:
            failed = True
            name, reason = misplaced[0]
            details.append(f"{label}: {len(misplaced)} of {len(group)} pins not on {where}, first {name} {reason}")
        else:
            details.append(f"{label}: {plural(len(group), 'pin')} on {where}, "
                           f"{level.um(low):.2f} to {level.um(high):.2f} um along it")
    report.item("FAIL" if failed else "PASS", "pin sides",
                f"{len(rules)} pin groups checked", details)


# Macro orientation

def pin_side(inst):
    """Side of the placed macro that its signal pins sit on, with the pins' span along it."""
    box = Rect.of(inst.getBBox())
    votes = collections.Counter()
    spans = collections.defaultdict(list)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = Rect.of(iterm.getBBox())
        distance = {"west": pin.x0 - box.x0, "east": box.x1 - pin.x1,
                    "south": pin.y0 - box.y0, "north": box.y1 - pin.y1}
        side = min(distance, key=distance.get)
        votes[side] += 1
        if side in ("west", "east"):
            spans[side] += [pin.y0, pin.y1]
        else:
            spans[side] += [pin.x0, pin.x1]
    if not votes:
        return None, None, votes
    side = votes.most_common(1)[0][0]
    return side, (min(spans[side]), max(spans[side])), votes


def check_orientation(level, report):
    halo = level.settings.number("macro_halo") * level.dbu
    srams = [inst for inst in level.blocks if inst.getMaster().getName() not in level.hardened]
    if not srams:
        report.item("FAIL", "macro orientation", "the level has no SRAMs to check")
        return
    rects = [Rect.of(inst.getBBox(), inst.getName()) for inst in level.blocks]
    details = []
    failed = False
    for inst in sorted(srams, key=lambda inst: inst.getName()):
        side, span, votes = pin_side(inst)
        if side is None:
            failed = True
            details.append(f"{inst.getName()}: no signal pins")
            continue
        rect = next(rect for rect in rects if rect.name == inst.getName())
        gaps = facing_gaps(rect, side, rects, level.outline, span)
        clear = min(distance for distance, _, _ in gaps) if gaps else 0
        problems = []
        if len(votes) > 1:
            problems.append("pins on " + " and ".join(sorted(votes)))

        # Ask for room for rows in front of the pins, beyond the halo on both sides
        if clear <= 2 * halo:
            problems.append(f"only {level.um(clear):.2f} um clear in front of the pins")

        # Once placed, the cells wired to the pins must lie mostly on the pin side
        # Clock and other wide nets are left out, since their cells spread over the whole level.
        pin_edge, _ = rect.side(side)
        connected = 0
        in_front = 0
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if net.getSigType() == "CLOCK" or net.getITermCount() > 32:
                continue
            for other in net.getITerms():
                cell = other.getInst()
                if cell.getName() == inst.getName() or not level.placed(cell) or cell.getMaster().isBlock():
                    continue
                connected += 1
                x, y = cell.getLocation()
                width, height = cell.getMaster().getWidth(), cell.getMaster().getHeight()
                centre = Rect(x + width // 2, y + height // 2, x + width // 2, y + height // 2)
                depth, _ = centre.side(side)
                if depth >= pin_edge:
                    in_front += 1
        placed_text = ""
        if connected:
            share = 100 * in_front / connected
            placed_text = f", {share:.0f}% of {connected} connected cell pins in front"
            if share < 50:
                problems.append(f"only {share:.0f}% of the connected cells in front of the pins")
        line = (f"{inst.getName()} {inst.getOrient()}: pins face {side}, "
                f"{level.um(clear):.2f} um clear{placed_text}")
        if problems:
            failed = True
            line += ": " + "; ".join(problems)
        details.append(line)
    report.item("FAIL" if failed else "PASS", "macro orientation",
                f"{len(srams)} SRAMs, pin sides read from their LEF through the placed orientation", details)


# Scan

def check_scan_flops(level, report):
    masters = collections.Counter(inst.getMaster().getName() for inst in level.cells
                                  if SEQUENTIAL.match(inst.getMaster().getName()))
    if not masters:
        report.item("FAIL", "scan flops", "the database has no flops")
        return
    plain = {name: count for name, count in masters.items() if not SCAN_FLOP.match(name)}
    scan = {name: count for name, count in masters.items() if SCAN_FLOP.match(name)}
    details = [f"{name}: {count}" for name, count in sorted(masters.items())]
    total = sum(masters.values())
    if plain:
        report.item("FAIL", "scan flops", f"{sum(plain.values())} of {total} flops are not scan flops", details)
    else:
        report.item("PASS", "scan flops", f"all {total} flops are scan flops", details)


def chain_successors(net, scan_flops, hardened, depth=0):
    """Scan inputs reached from a net, through buffers and inverters that only pass the chain on."""
    reached = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getName() in scan_flops and pin == "SI":
            reached.append(inst)
        elif inst.getMaster().getName() in hardened and pin.startswith("scan_in"):
            reached.append(iterm)
        elif PASS_THROUGH.match(inst.getMaster().getName()) and depth < 8:
            for output in inst.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    reached += chain_successors(output.getNet(), scan_flops, hardened, depth + 1)
    return reached


def reaches_port(net, name, depth=0):
    """Whether a net drives the named port, directly or through buffers and inverters."""
    if any(term.getName() == name for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getIoType() != "INPUT" or not PASS_THROUGH.match(inst.getMaster().getName()) or depth >= 8:
            continue
        for output in inst.getITerms():
            if output.getIoType() == "OUTPUT" and output.getNet() is not None \
                    and reaches_port(output.getNet(), name, depth + 1):
                return True
    return False


def check_scan_chains(level, report):
    scan_flops = {inst.getName(): inst for inst in level.cells if SCAN_FLOP.match(inst.getMaster().getName())}
    stitched = [inst for inst in scan_flops.values()
                if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None]
    claimed = level.settings.get("scan_chains")

    # Judge chains only on databases from the stitch stage (8) on, since the flow stitches after placement
    stage = re.match(r"(\d+)_", os.path.basename(level.path))
    if not stitched and stage is not None and int(stage.group(1)) < 8:
        report.item("SKIP", "scan chains",
                    f"stage {stage.group(1)} is before the scan stitch stage: no scan input of "
                    f"{len(scan_flops)} flops is connected yet")
        return
    if not stitched:
        if claimed:
            report.item("FAIL", "scan chains",
                        f"the settings give {claimed} chains, but no scan input of {len(scan_flops)} flops is connected")
        else:
            report.item("SKIP", "scan chains",
                        f"not stitched yet: no scan input of {len(scan_flops)} flops is connected, "
                        f"and the settings set no scan_chains")
        return

    # Walk each chain from its scan input port to its scan output port
    on_chain = set()
    details = []
    failed = False
    inputs = sorted(term.getName() for term in level.block.getBTerms()
                    if re.fullmatch(r"scan_in\d*", term.getName()))
    if not inputs:
        report.item("FAIL", "scan chains", "the design has no scan_in port")
        return
    for input_name in inputs:
        output_name = input_name.replace("scan_in", "scan_out")
        net = level.block.findBTerm(input_name).getNet()
        length = 0
        blocks = 0
        ending = None
        while ending is None:
            if net is None:
                ending = "an unconnected net"
                break
            if any(term.getName() == output_name for term in net.getBTerms()):
                ending = output_name
                break
            successors = chain_successors(net, scan_flops, level.hardened)
            if not successors and reaches_port(net, output_name):
                ending = output_name
                break
            if len(successors) != 1:
                ending = f"{len(successors)} scan inputs on net {net.getName()}"
                break
            step = successors[0]
            if isinstance(step, odb.dbITerm):
                blocks += 1
                out = step.getInst().findITerm(step.getMTerm().getName().replace("scan_in", "scan_out"))
                net = out.getNet() if out is not None else None
                continue
            if step.getName() in on_chain:
                ending = f"a loop at {step.getName()}"
                break
            on_chain.add(step.getName())
            length += 1
            outputs = [iterm for iterm in step.getITerms()
                       if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
            net = outputs[0].getNet() if outputs else None
        line = f"{input_name} to {ending}: {length} flops"
        if blocks:
            line += f" and {blocks} hardened blocks"
        if ending != output_name:
            failed = True
        details.append(line)
    off_chain = sorted(set(scan_flops) - on_chain)
    if off_chain:
        failed = True
        details.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    report.item("FAIL" if failed else "PASS", "scan chains",
                f"{len(on_chain)} of {len(scan_flops)} scan flops on {len(inputs)} chains", details)


# Routing layers

def check_routing_setting(level, report):
    setting = level.settings.get("top_routing_layer")
    limit = level.limits.get("routing", {}).get("top_layer")
    if setting is None or limit is None:
        report.item("FAIL", "routing layer setting",
                    f"settings give {setting}, limits give {limit}: both are needed")
        return
    status = "PASS" if setting == limit else "FAIL"
    report.item(status, "routing layer setting",
                f"top_routing_layer {setting} in the settings, top_layer {limit} in {level.limits_path}")


def wire_layers(wire):
    """Routing and via layers that a net's wire uses."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer())
    return layers


def check_wire_layers(level, report):
    name = level.limits.get("routing", {}).get("top_layer")
    top = level.db.getTech().findLayer(name) if name else None
    if top is None:
        report.item("FAIL", "signal layers", f"the limits' top layer {name} is not a layer of the technology")
        return
    ceiling = top.getRoutingLevel()
    routed = 0
    above = []
    for net in level.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        if net.getWire() is not None:
            routed += 1
            layers |= wire_layers(net.getWire())
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers.add(via.getTopLayer())
                else:
                    layers.add(shape.getTechLayer())
        if any(layer is not None and layer.getRoutingLevel() > ceiling for layer in layers):
            above.append(net.getName())
    pins_above = [term.getName() for term in level.block.getBTerms()
                  if term.getSigType() not in ("POWER", "GROUND")
                  for pin in term.getBPins() for shape in pin.getBoxes()
                  if shape.getTechLayer().getRoutingLevel() > ceiling]
    if above or pins_above:
        first = (above + pins_above)[0]
        report.item("FAIL", "signal layers",
                    f"{len(above)} nets and {len(pins_above)} pins above {name}, first {first}")
    else:
        report.item("PASS", "signal layers",
                    f"no signal wire or pin above {name} ({routed} nets routed so far)")


# Channels

def check_channels(level, report):
    rects = [Rect.of(inst.getBBox(), inst.getName()) for inst in level.blocks]
    limit = CHANNEL_LIMIT_UM * level.dbu
    region = REGION_WIDTH_UM * level.dbu
    channels = {}
    for rect in rects:
        for direction in DIRECTIONS:
            for distance, length, obstacle in facing_gaps(rect, direction, rects, level.outline):

                # Skip wide or short strips, which are placement area of the top's own logic
                if distance >= region or length < distance:
                    continue
                axis = "vertical" if direction in ("north", "south") else "horizontal"
                key = (frozenset((rect.name, obstacle)), axis)
                label = f"{rect.name} {direction} to {obstacle}"
                if key not in channels or channels[key][1] < length:
                    channels[key] = (distance, length, label)
    if not channels:
        report.item("FAIL", "channels", "no channels found between the blocks")
        return
    ordered = sorted(channels.values(), key=lambda entry: -entry[0])
    wide = [entry for entry in ordered if entry[0] > limit]
    widest = ordered[0]
    details = [f"{label}: {level.um(distance):.2f} um wide, {level.um(length):.2f} um long"
               + (", over the limit" if distance > limit else "")
               for distance, length, label in ordered]
    text = (f"{len(channels)} channels between {len(rects)} blocks and the outline, widest "
            f"{level.um(widest[0]):.2f} um ({widest[2]}), limit {CHANNEL_LIMIT_UM:.0f} um")
    report.item("FAIL" if wide else "PASS", "channels", text, details)


CHECKS = [
    ("utilization", check_utilization),
    ("keep-outs", check_keepouts),
    ("pin sides", check_pin_sides),
    ("macro orientation", check_orientation),
    ("scan flops", check_scan_flops),
    ("scan chains", check_scan_chains),
    ("routing layer setting", check_routing_setting),
    ("signal layers", check_wire_layers),
]


def check_level(design, path, settings_path, limits_path, index):
    print(f"Checking {path}", flush=True)
    try:
        level = Level(design, path, settings_path, limits_path, index)
    except Exception as error:
        report = Report(os.path.basename(path))
        report.item("FAIL", "database", f"could not be read: {error}")
        return report.summary()
    report = Report(level.name)
    checks = list(CHECKS)
    if level.hardened:
        checks.append(("channels", check_channels))
    for name, check in checks:
        try:
            check(level, report)
        except Exception as error:
            report.item("FAIL", name, f"could not be checked: {type(error).__name__}: {error}")
    return report.summary()


def main():
    parser = argparse.ArgumentParser(description="Hold placed levels to the floorplan and scan targets")
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--settings", action="append", default=[],
                        help="flow settings of each database, in order (default flow/settings/LEVEL.tcl)")
    parser.add_argument("--limits", action="append", default=[],
                        help="locked limits of each database, in order (default signoff/LEVEL.limits.toml)")
    arguments = parser.parse_args()

    # Keep the technology object alive with the design, or the session crashes
    global tech
    tech = Tech()
    design = Design(tech)

    passed = True
    for index, path in enumerate(arguments.databases):
        settings = arguments.settings[index] if index < len(arguments.settings) else None
        limits = arguments.limits[index] if index < len(arguments.limits) else None
        passed &= check_level(design, path, settings, limits, index)

    # Leave through os._exit, because the OpenROAD shell turns SystemExit(0) into a failure
    sys.stdout.flush()
    os._exit(0 if passed else 1)


main()
