# Pins inside the die and on tracks

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "floorplan"))
from layout import open_design

out_dir = os.environ["OUT_DIR"]
design = open_design(f"{out_dir}/5_place.odb")
block = design.getBlock()
die = block.getDieArea()


def nearest(value, grid):
    return min(grid, key=lambda line: abs(line - value))


# Shift each pin shape inwards until its outer edge lies on the die edge, and centre it on a track
# place_pin centres a shape on the location that it is given, and the routing check wants every
# pin inside the die. The router reached the east pins, which lay between M4 tracks, only while
# they stuck out of the die.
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
                dy += nearest(centre_y, grid.getGridY()) - centre_y
            else:
                dx += nearest(centre_x, grid.getGridX()) - centre_x
            if dx == 0 and dy == 0:
                continue
            corners = (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)
            status = pin.getPlacementStatus()
            odb.dbBox_destroy(box)
            odb.dbBox_create(pin, layer, *corners)
            pin.setPlacementStatus(status)
            moved += 1

design.writeDb(f"{out_dir}/7_pins.odb")
print(f"Pins moved inside the die and onto tracks: {moved}")
