# Move one cell instance of a GDS

import argparse
import sys

import klayout.db as kdb

# Width of the ASAP7 standard cell site
SITE_UM = 0.054

# DEF instance names, which the stream keeps as property 1 of each instance
NAME_PROPERTY = 1

parser = argparse.ArgumentParser(description="Copy a GDS with one named instance moved east by whole sites")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--instance", required=True)
parser.add_argument("--sites", type=int, default=1)
arguments = parser.parse_args()

print(f"Reading {arguments.input}", flush=True)
layout = kdb.Layout()
layout.read(arguments.input)
top = layout.top_cell()

# Find the instance by its DEF name
found = [instance for instance in top.each_inst() if instance.property(NAME_PROPERTY) == arguments.instance]
if len(found) != 1:
    sys.exit(f"Found {len(found)} instances named {arguments.instance} in {top.name}, expected one")
instance = found[0]

# Move it and write the copy
before = instance.dtrans.disp
instance.transform(kdb.Trans(kdb.Vector(round(arguments.sites * SITE_UM / layout.dbu), 0)))
after = instance.dtrans.disp
print(f"Moved {arguments.instance} ({instance.cell.name}) by {arguments.sites} sites, "
      f"from {before.x:.3f}, {before.y:.3f} to {after.x:.3f}, {after.y:.3f} um", flush=True)
layout.write(arguments.output)
print(f"Wrote {arguments.output}", flush=True)
