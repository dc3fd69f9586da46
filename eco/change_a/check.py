# Change A truth table at the ready AND

import itertools
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from edit import driver, signal_pins

FUNCTIONS = {
    "INV": lambda a: not a["A"],
    "BUF": lambda a: a["A"],
    "NAND2": lambda a: not (a["A"] and a["B"]),
    "NOR2": lambda a: not (a["A"] or a["B"]),
    "AND2": lambda a: a["A"] and a["B"],
    "AOI21": lambda a: not ((a["A1"] and a["A2"]) or a["B"]),
    "OAI21": lambda a: not ((a["A1"] or a["A2"]) and a["B"]),
    "AOI22": lambda a: not ((a["A1"] and a["A2"]) or (a["B1"] and a["B2"])),
    "OAI22": lambda a: not ((a["A1"] or a["A2"]) and (a["B1"] or a["B2"])),
}

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
print(f"Read {sys.argv[1]}")

# Trace the reset input of the ready AND back to flops
ready_and = driver(block.findInst("pay_ready$_DFF_P_").findITerm("D").getNet())
while ready_and.getMaster().getName().startswith("BUF"):
    ready_and = driver(signal_pins(ready_and, "INPUT")[0].getNet())
reset_pin = ready_and.findITerm("A")
flops = {"reset_n$_DFF_P_": "reset_n", "edge_seen$_SDFF_PN0_": "edge_seen"}
flops |= {f"level\\[{bit}\\]$_SDFF_PN0_": f"level{bit}" for bit in range(5)}


def value(net, state, depth=0):
    source = driver(net)
    if source is None or depth > 12:
        raise SystemExit(f"{net.getName()} has no driver within reach")
    if source.getName() in flops:
        return not state[flops[source.getName()]]
    kind = source.getMaster().getName().split("x")[0]
    if kind not in FUNCTIONS:
        raise SystemExit(f"{source.getName()} ({source.getMaster().getName()}) is not a gate the check knows")
    inputs = {iterm.getMTerm().getName(): value(iterm.getNet(), state, depth + 1) for iterm in signal_pins(source, "INPUT")}
    return FUNCTIONS[kind](inputs)


# Compare with reset_n && !(level[4:2] == 1 && edge_seen) for every state
misses = []
for level, edge_seen, reset_n in itertools.product(range(32), (0, 1), (0, 1)):
    state = {f"level{bit}": level >> bit & 1 for bit in range(5)} | {"edge_seen": edge_seen, "reset_n": reset_n}
    expected = bool(reset_n and not (level >> 2 == 1 and edge_seen))
    if value(reset_pin.getNet(), state) != expected:
        misses.append((level, edge_seen, reset_n, expected))
for level, edge_seen, reset_n, expected in misses:
    print(f"Differs at level {level}, edge_seen {edge_seen}, reset_n {reset_n}: RTL {int(expected)}")
print(f"{'FAIL' if misses else 'PASS'} {ready_and.getName()}/A: {128 - len(misses)} of 128 states match the RTL")

# Leave with the verdict, which openroad -python would turn into a traceback on SystemExit
sys.stdout.flush()
os._exit(1 if misses else 0)
