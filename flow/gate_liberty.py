"""Write the kit's SEQ Liberty views with the clock gates' conditioned fall arc made plain.

Usage: gate_liberty.py KIT_LIB_DIR OUT_DIR

In each ICG cell's GCLK pin, the combinational_fall arc from CLK that carries
when : "(ENA) + (!ENA * SE)" loses that line, and nothing else changes. flow/gate_arcs.tcl gives
the reason. The script fails when a view has no such arc in some clock gate, so that a kit whose
views differ is not passed through unchanged.
"""
import pathlib
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'
VIEWS = [f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"
         for vt in ("L", "R", "SL") for corner in ("SS", "TT", "FF")]


def strip(text, name):
    lines = text.splitlines(keepends=True)
    drop = set()
    removed = {}
    gates = set()
    cell = pin = None
    index = 0
    while index < len(lines):
        stripped = lines[index].strip()
        match = re.match(r'cell \((\S+)\)', stripped)
        if match:
            cell, pin = match.group(1), None
            if cell.startswith("ICG"):
                gates.add(cell)
        match = re.match(r'pin \((\S+)\)', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing ()") and cell and cell.startswith("ICG") and pin == "GCLK":
            # The group runs to its closing brace; only its own lines, not its tables', count.
            depth = 0
            group = []
            for line_index in range(index, len(lines)):
                depth += lines[line_index].count("{") - lines[line_index].count("}")
                if depth == 1 or line_index == index:
                    group.append(line_index)
                if depth == 0:
                    break
            own = {lines[i].strip(): i for i in group}
            if ('related_pin : "CLK";' in own and "timing_type : combinational_fall;" in own
                    and CONDITION in own):
                drop.add(own[CONDITION])
                removed[cell] = removed.get(cell, 0) + 1
            index = line_index
        index += 1
    if not gates:
        raise SystemExit(f"{name}: no clock gate")
    missing = sorted(gates - set(removed))
    if missing:
        raise SystemExit(f"{name}: no conditioned fall arc in {', '.join(missing)}")
    twice = sorted(cell for cell, count in removed.items() if count != 1)
    if twice:
        raise SystemExit(f"{name}: more than one conditioned fall arc in {', '.join(twice)}")
    return "".join(line for i, line in enumerate(lines) if i not in drop), len(removed)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source = pathlib.Path(sys.argv[1])
    target = pathlib.Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    for view in VIEWS:
        text = (source / view).read_text()
        result, count = strip(text, view)
        header = (f"/* Written by flow/gate_liberty.py from the kit's {view}: the conditioned\n"
                  f"   CLK-to-GCLK fall arc of {count} clock gates made plain. */\n")
        (target / view).write_text(header + result)
        print(f"{view}: {count} clock gates")


if __name__ == "__main__":
    main()
