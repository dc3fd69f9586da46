# GDS XOR through V0

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Layers under M1, and V0, by their names in the platform's layer map
FRONT_END = ("well", "P_SUB", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
             "SDT", "LIG", "LISD", "V0", "SLVT", "LVT", "SRAMVT")
METAL_STACK = re.compile(r"[MV][1-9]$")

TILE_UM = 25.0
READ_ERROR = 2
DIFFERENT = 1

started = time.monotonic()


def progress(text):
    print(f"[{time.monotonic() - started:7.1f} s] {text}", flush=True)


def fail(text):
    print(f"XOR FAIL: {text}", flush=True)
    sys.exit(READ_ERROR)


def layer_map(path):
    """{(layer, datatype): (name, purpose)} from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer map {path}: {error}")
    entries = {}
    for node in root.iter("properties"):
        source = node.findtext("source") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)", source)
        if not match:
            continue
        # Names read "19 / 0 M1 drawing", the numbers first
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", node.findtext("name") or "").split()
        name = words[0] if words else ""
        purpose = " ".join(words[1:])
        entries[(int(match.group(1)), int(match.group(2)))] = (name, purpose)
    if not entries:
        fail(f"the layer map {path} names no layers")
    return entries


def read(path):
    progress(f"Reading {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    progress(f"Read {path}: top cell {tops[0].name}, {layout.cells()} cells")
    return layout


def shapes(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return layout.top_cell().begin_shapes_rec(index)


def xor(first, second, layer, datatype, threads):
    """Polygons of the flat XOR, merged across the tiles, and texts found in one file only."""
    difference = kdb.Region()
    processor = kdb.TilingProcessor()
    processor.input("first", shapes(first, layer, datatype))
    processor.input("second", shapes(second, layer, datatype))
    processor.output("difference", difference)
    processor.dbu = first.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.queue("_output(difference, (first ^ second) & _tile)")
    processor.execute(f"XOR {layer}/{datatype}")
    texts = []
    for layout in (first, second):
        found = collections.Counter((text.string, text.x, text.y)
                                    for text in kdb.Texts(shapes(layout, layer, datatype)).each())
        texts.append(found)
    unmatched = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return difference.merged().count() + unmatched


def layers_of(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


parser = argparse.ArgumentParser(description="XOR of two GDS files on every layer through V0")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms", "asap7", "KLayout", "asap7.lyp"))
parser.add_argument("--threads", type=int, default=2)
arguments = parser.parse_args()

# Name the layers to compare
names = layer_map(arguments.map)
missing = [name for name in FRONT_END if not any(entry[0] == name for entry in names.values())]
if missing:
    fail(f"{', '.join(missing)} missing from the layer map {arguments.map}")
back_end = {layer for (layer, _), (name, _) in names.items() if METAL_STACK.match(name)}
front_end = sorted(key for key, (name, _) in names.items() if name in FRONT_END)
progress(f"Layer map {arguments.map}: {len(front_end)} layers through V0, metal stack on layers "
         f"{', '.join(str(layer) for layer in sorted(back_end))} left out")

for path in (arguments.first, arguments.second):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
first = read(arguments.first)
second = read(arguments.second)
if first.dbu != second.dbu:
    fail(f"database units differ, {first.dbu} and {second.dbu} um")

# Compare every other layer outside the metal stack too, markers and unnamed layers included
# A metal-only change must leave them all as they are, so none is skipped for want of a name.
present = layers_of(first) | layers_of(second)
others = sorted(key for key in present if key[0] not in back_end and key not in front_end)

# Flatten and XOR each layer
differences = 0
different_layers = []
for layer, datatype in front_end + others:
    name, purpose = names.get((layer, datatype), ("unnamed", ""))
    label = f"{name} {purpose}".strip() or "unnamed"
    group = "through V0" if (layer, datatype) in front_end else "other"
    if (layer, datatype) not in present:
        progress(f"{label:<20} {layer:>3}/{datatype:<3} {group:<10} absent from both, 0 differences")
        continue
    counts = [kdb.Region(shapes(layout, layer, datatype)).count() + kdb.Texts(shapes(layout, layer, datatype)).count()
              for layout in (first, second)]
    count = xor(first, second, layer, datatype, arguments.threads)
    progress(f"{label:<20} {layer:>3}/{datatype:<3} {group:<10} {counts[0]:>9} and {counts[1]:>9} shapes, "
             f"{count} differences")
    differences += count
    if count:
        different_layers.append(label)

progress("XOR done")
if differences:
    print(f"XOR FAIL: {differences} differences on {', '.join(different_layers)}", flush=True)
    sys.exit(DIFFERENT)
print(f"XOR PASS: {len(front_end) + len(others)} layers identical", flush=True)
