# Final database check

import argparse
import collections
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

# Targets of the specification
SLVT_LIMIT_PCT = 25.0
SPARE_SHARE_PCT = 2.0

# Stage whose database holds the placed spares and no clock tree, where the floorplan's
# utilization is measured
FLOORPLAN_STAGE = "8_stitch"

CORNERS = ("ss", "ff")
GROUPS = ("slvt", "spares", "floorplan", "clock")
TIME_LIMIT_S = 1800

SPARE_NAME = re.compile(r"spare_\d+_[a-z]+\d*_\d+$")
SCAN_FLOP = re.compile(r"SDF[HL]")
PASS_THROUGH = re.compile(r"(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"ICG")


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
        print(f"{self.level}: {self.counts['PASS']} passed, {self.counts['FAIL']} failed", flush=True)
        return self.counts["FAIL"] == 0


def hardened_blocks(level):
    path = f"flow/settings/{level}.tcl"
    with open(path) as handle:
        found = re.search(r"^set hardened_blocks \{([^}]*)\}", handle.read(), re.M)
    if found is None:
        raise ValueError(f"{path} sets no hardened_blocks")
    return found.group(1).split()


def run(command, environment=None):
    """Run a tool, and return its output lines and exit status."""
    print(f"Running {' '.join(command)}", flush=True)
    try:
        done = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return [], f"timed out after {TIME_LIMIT_S} s"
    return (done.stdout + done.stderr).splitlines(), done.returncode


# Threshold flavours

def check_slvt(block, report):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    if cells == 0:
        report.item("FAIL", "SLVT share", "the database has no standard cells")
        return
    share = 100 * slvt / cells
    status = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    report.item(status, "SLVT share", f"{share:.1f}% ({slvt} of {cells} cells, taps and fill aside), "
                f"limit {SLVT_LIMIT_PCT:.0f}%")


# Spare cells

def drives_logic(inst, depth=0):
    """Whether a cell's output reaches anything but scan inputs, through chain buffers."""
    for iterm in inst.getITerms():
        if iterm.getIoType() != "OUTPUT" or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        if any(term.getName() != "scan_out" for term in net.getBTerms()):
            return True
        for other in net.getITerms():
            if other.getIoType() != "INPUT" or other.getMTerm().getName() == "SI":
                continue
            load = other.getInst()
            if not PASS_THROUGH.match(load.getMaster().getName()) or depth >= 8 or drives_logic(load, depth + 1):
                return True
    return False


def check_spare_share(block, report):
    instances = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
    spares = [inst for inst in instances if SPARE_NAME.match(inst.getName())]
    used = [inst for inst in spares if drives_logic(inst)]
    kinds = collections.Counter(re.match(r"spare_\d+_([a-z]+\d*)_", inst.getName()).group(1) for inst in spares)
    share = 100 * len(spares) / len(instances) if instances else 0.0
    status = "PASS" if share >= SPARE_SHARE_PCT else "FAIL"
    details = [", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))] if kinds else []
    if used:
        details.append(f"{len(used)} spare cells drive a load, first {used[0].getName()}")
    report.item(status, "spare share", f"{share:.2f}% ({len(spares)} spare cells of {len(instances)} instances, "
                f"fill aside), at least {SPARE_SHARE_PCT:.0f}%", details)


def clock_path(iterm, port):
    """Buffers and clock gates between a clock pin and the clock port, or None off the port."""
    net = iterm.getNet()
    stages = 0
    for _ in range(64):
        if net is None:
            return None
        if any(term.getName() == port for term in net.getBTerms()):
            return stages
        drivers = [other for other in net.getITerms() if other.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if PASS_THROUGH.match(name):
            inputs = [other for other in driver.getITerms()
                      if other.getIoType() == "INPUT" and other.getSigType() not in ("POWER", "GROUND")]
        elif CLOCK_GATE.match(name):
            inputs = [driver.findITerm("CLK")]
        else:
            return None
        if len(inputs) != 1 or inputs[0] is None:
            return None
        net = inputs[0].getNet()
        stages += 1
    return None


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


def flops_on_chains(block, scan_flops, hardened):
    on_chain = set()
    inputs = [term for term in block.getBTerms() if re.fullmatch(r"scan_in\d*", term.getName())]
    for term in inputs:
        net = term.getNet()
        while net is not None:
            successors = chain_successors(net, scan_flops, hardened)
            if len(successors) != 1:
                break
            step = successors[0]
            if isinstance(step, odb.dbITerm):
                out = step.getInst().findITerm(step.getMTerm().getName().replace("scan_in", "scan_out"))
                net = out.getNet() if out is not None else None
                continue
            if step.getName() in on_chain:
                break
            on_chain.add(step.getName())
            outputs = [iterm for iterm in step.getITerms()
                       if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
            net = outputs[0].getNet() if outputs else None
    return on_chain, len(inputs)


def check_spare_flops(block, hardened, report):
    spares = [inst for inst in block.getInsts() if SPARE_NAME.match(inst.getName())]
    flops = [inst for inst in spares if "_sdf" in inst.getName() or "_dff" in inst.getName()]
    if not flops:
        report.item("FAIL", "spare flops", f"none among {len(spares)} spare cells")
        return
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    on_chain, chains = flops_on_chains(block, scan_flops, hardened)
    problems = []
    depths = collections.Counter()
    for inst in flops:
        name = inst.getName()
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            problems.append(f"{name} is a {inst.getMaster().getName()}, not a scan flop")
            continue
        stages = clock_path(inst.findITerm("CLK"), "clk_core")
        if stages is None:
            problems.append(f"{name} is not clocked from clk_core")
        elif stages == 0:
            problems.append(f"{name} hangs on the clock port, off the tree")
        else:
            depths[stages] += 1
        enable = inst.findITerm("SE").getNet()
        if enable is None or enable.getName().startswith("spare_"):
            problems.append(f"{name} has no scan enable")
        if name not in on_chain:
            problems.append(f"{name} is on no scan chain")
    good = len(flops) - len({problem.split()[0] for problem in problems})
    text = f"{good} of {len(flops)} spare flops are scan flops on the clock tree and on a chain ({chains} walked)"
    details = ["tree depth " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items()))] if depths else []
    details += problems[:10]
    if len(problems) > 10:
        details.append(f"and {len(problems) - 10} more")
    report.item("FAIL" if problems else "PASS", "spare flops", text, details)


# Utilization and channels, measured by the floorplan check

def floorplan_items(path):
    """Items of the floorplan check on one database, by name, or a reason why it gave none."""
    lines, status = run(["openroad", "-python", "-threads", "2", "scripts/check_floorplan.py", path])
    if isinstance(status, str):
        return None, f"the floorplan check {status} on {path}"
    items = {}
    for index, line in enumerate(lines):
        found = re.match(r"(PASS|FAIL|SKIP) ([a-z -]+): (.*)", line)
        if not found:
            continue
        details = []
        for detail in lines[index + 1:]:
            if not detail.startswith("    "):
                break
            details.append(detail.strip())
        items.setdefault(found.group(2), []).append((found.group(1), found.group(3), details))
    return items, f"exit {status}"


def one_item(items, name, report, label=None):
    found = items.get(name, [])
    if len(found) != 1:
        report.item("FAIL", label or name, f"the floorplan check gave {len(found)} lines for {name}")
        return None
    return found[0]


def check_floorplan_items(path, level, hardened, report):
    final, note = floorplan_items(path)
    if final is None:
        report.item("FAIL", "utilization", note)
        return

    # Report the top's utilization and judge its channels on the final database
    if hardened:
        for name in ("utilization", "channels"):
            found = one_item(final, name, report)
            if found:
                result, text, details = found
                report.item("PASS" if result == "PASS" else "FAIL", name, f"{text} (scripts/check_floorplan.py)",
                            details)
        return

    # Judge the slice's utilization where the floorplan sizes it, with the spares placed and before the
    # tree, since the tree and hold buffers that come later are not in the 52%
    stage_path = os.path.join(os.path.dirname(path), f"{FLOORPLAN_STAGE}.odb")
    if not os.path.isfile(stage_path):
        report.item("FAIL", "utilization", f"no {FLOORPLAN_STAGE} database beside {path}")
        return
    staged, note = floorplan_items(stage_path)
    if staged is None:
        report.item("FAIL", "utilization", note)
        return
    found = one_item(staged, "utilization", report)
    ended = one_item(final, "utilization", report, "final utilization")
    if not found or not ended:
        return
    result, text, details = found
    figure = re.match(r"\S+%", ended[1])
    details = details + [f"final database: {figure.group(0) if figure else ended[1]} of the same core, "
                         f"clock tree and repair buffers included, reported only"]
    report.item("PASS" if result == "PASS" else "FAIL", "utilization",
                f"{FLOORPLAN_STAGE}: {text} (scripts/check_floorplan.py)", details)


# Clock arrival

def check_clock(path, level, spef, report):
    environment = dict(os.environ, LEVEL=level, OUT_DIR=os.path.dirname(os.path.abspath(path)),
                       BLOCK_DIR=os.environ.get("BLOCK_DIR", "build/flow"),
                       STAGE=os.path.splitext(os.path.basename(path))[0], SPEF=spef or "")
    if not spef:
        report.item("FAIL", "parasitics", f"no extracted parasitics beside {path}, figures below are estimates")
    insertion = {}
    ports = {}
    for corner in CORNERS:
        environment["CORNER"] = corner
        lines, status = run(["openroad", "-exit", "-no_init", "-threads", "2", "scripts/final_clock.tcl"], environment)
        if status != 0:
            tail = lines[-1] if lines else "no output"
            report.item("FAIL", f"clock at {corner}", f"the timing session failed ({status}): {tail}")
            continue
        registers = None
        unclocked = []
        for line in lines:
            found = re.match(r"Registers (\d+), reached by a clock (\d+)", line)
            if found:
                registers = (int(found.group(1)), int(found.group(2)))
            found = re.match(r"Unclocked register (\S+)", line)
            if found:
                unclocked.append(found.group(1))
            found = re.match(r"Insertion (\S+) (\S+): (\d+) registers, (\S+) to (\S+) ps, mean (\S+) ps", line)
            if found:
                insertion[(found.group(1), corner)] = (int(found.group(3)), float(found.group(4)),
                                                       float(found.group(5)), float(found.group(6)))
            found = re.match(r"Port registers (\S+) (\S+): (\d+), worst (\S+) ps from the mean at (\S+)", line)
            if found:
                ports[(found.group(1), corner)] = (int(found.group(3)), float(found.group(4)), found.group(5))
        if registers is None or not any(key[1] == corner for key in insertion):
            report.item("FAIL", f"clock at {corner}", "the timing session gave no register or arrival lines")
            continue

        # Judge the insertion delay by the tree's reach, since no document bounds it
        clocks = sorted(key[0] for key in insertion if key[1] == corner)
        figures = "; ".join(f"{clock} {insertion[(clock, corner)][1]:.1f} to {insertion[(clock, corner)][2]:.1f} ps, "
                            f"mean {insertion[(clock, corner)][3]:.1f} ps" for clock in clocks)
        total, reached = registers
        status = "PASS" if reached == total and total > 0 else "FAIL"
        details = [f"not reached: {pin}" for pin in unclocked]

        # Report the port registers' offsets only, since sign-off's clocks check bounds them at every corner
        for clock in clocks:
            if (clock, corner) not in ports:
                status = "FAIL"
                details.append(f"port registers {clock}: no line from the timing session")
                continue
            count, offset, pin = ports[(clock, corner)]
            if count:
                details.append(f"port registers {clock}: {count}, worst {offset:+.1f} ps from the mean at {pin}")
        report.item(status, f"insertion delay {corner}", f"{figures}; {reached} of {total} registers reached",
                    details)


def check_level(path, spef, only):
    print(f"Checking {path}", flush=True)
    if not os.path.isfile(path):
        report = Report(os.path.basename(path))
        report.item("FAIL", "database", f"no database at {path}")
        return report.summary()
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        level = block.getName()
        hardened = hardened_blocks(level)
    except Exception as error:
        report = Report(os.path.basename(path))
        report.item("FAIL", "database", f"could not be read: {type(error).__name__}: {error}")
        return report.summary()
    report = Report(level)
    if spef is None:
        spef = os.path.splitext(path)[0] + ".spef"
    if not os.path.isfile(spef):
        spef = None

    checks = [
        ("slvt", "SLVT share", lambda: check_slvt(block, report)),
        ("spares", "spare share", lambda: check_spare_share(block, report)),
        ("spares", "spare flops", lambda: check_spare_flops(block, set(hardened), report)),
        ("floorplan", "utilization", lambda: check_floorplan_items(path, level, hardened, report)),
        ("clock", "clock", lambda: check_clock(path, level, spef, report)),
    ]
    for group, name, check in checks:
        if only and group not in only:
            continue
        try:
            check()
        except Exception as error:
            report.item("FAIL", name, f"could not be checked: {type(error).__name__}: {error}")
    return report.summary()


def main():
    parser = argparse.ArgumentParser(description="Hold final databases to the targets that sign-off leaves out")
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--spef", action="append", default=[],
                        help="parasitics of each database, in order (default: beside the database)")
    parser.add_argument("--only", action="append", default=[], choices=GROUPS,
                        help="run only these groups of items")
    arguments = parser.parse_args()

    # Keep the technology object alive for the session
    global tech
    tech = Tech()
    Design(tech)

    passed = True
    for index, path in enumerate(arguments.databases):
        spef = arguments.spef[index] if index < len(arguments.spef) else None
        passed &= check_level(path, spef, arguments.only)

    # Leave through os._exit, because the OpenROAD shell turns SystemExit(0) into a failure
    sys.stdout.flush()
    os._exit(0 if passed else 1)


main()
