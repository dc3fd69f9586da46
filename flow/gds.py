# GDS stream

import os
import re
import sys

import klayout.db as kdb

out_dir = os.environ["OUT_DIR"]
top = os.environ["TOP"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
output = sys.argv[1]

# Read the DEF with the platform's layer map and every LEF that the database was built from
# The platform's technology file names its LEF relative to the flow's folder, so the list is
# given here in full, or the signal vias would be lost.
lefs = open(f"{out_dir}/13_final.lefs").read().split()
technology = kdb.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = kdb.Layout()
layout.read(f"{out_dir}/13_final.def", options)
print(f"Read {out_dir}/13_final.def with {len(lefs)} LEF files")

# Clear the cells' LEF views, keeping the vias
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the hardened blocks' streams
# A block's stream brings its own copies of the standard cells, which are cleared again, so that
# each standard cell is read once from its library below. A via that both levels name must be
# the same via.
block_names = set()
for block_stream in sys.argv[2:]:
    block_layout = kdb.Layout()
    block_layout.read(block_stream)
    block_names.add(block_layout.top_cell().name)
    for cell in block_layout.each_cell():
        if cell.name.startswith("VIA_") and layout.has_cell(cell.name):
            ours = layout.cell(cell.name).bbox().to_s()
            theirs = cell.bbox().to_s()
            if ours != theirs:
                raise SystemExit(f"Via {cell.name} differs between {top} ({ours}) and {block_stream} ({theirs})")
    layout.read(block_stream)
    print(f"Merged {block_stream}")
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and cell.name not in block_names:
        cell.clear()

# Merge the cells' layouts, one library a threshold flavour
for lef in lefs:
    match = re.fullmatch(r"(.*)/lef/(asap7sc7p5t_28_\w+)_1x_(\d+a)\.lef", lef)
    if match:
        library = f"{match.group(1)}/gds/{match.group(2)}_{match.group(3)}.gds"
        layout.read(library)
        print(f"Merged {library}")

# Copy the design alone into the stream
stream = kdb.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# Check that every cell has a layout, the SRAMs aside, which are black boxes in this kit
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"Cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"Cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    raise SystemExit(f"{errors} stream errors")

stream.write(output)
print(f"Wrote {output}: {sum(1 for _ in stream.each_cell())} cells")
