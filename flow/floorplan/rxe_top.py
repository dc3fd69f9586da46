# Top floorplan

import math
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from layout import (open_design, tcl, number, setting, ports, macros, cell_area_um2, scan_twin,
                    place_pin_row, pins_inside_die, snap, snap_up)

out_dir = os.environ["OUT_DIR"]
design = open_design(f"{out_dir}/1_synth.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

margin = number(design, "core_margin")
gap = number(design, "block_gap")
halo = number(design, "macro_halo")
utilization = number(design, "target_utilization")
CHANNEL_LIMIT = 12.0

# Measure the slices and the top's own logic and SRAMs
slices = macros(block, "rxe_slice")
slice_width = slices[0].getMaster().getWidth() / dbu
slice_height = slices[0].getMaster().getHeight() / dbu
srams = macros(block, "fakeram.*")
sram_area = sum((inst.getMaster().getWidth() / dbu + 2 * halo) * (inst.getMaster().getHeight() / dbu + 2 * halo)
                for inst in srams)
top_area = cell_area_um2(design, scan_twin) + sram_area


def own_area(half_width, half_height):
    """Core of the L outline less the slices and the channels around them."""
    core = 3 * half_width * half_height - 2 * margin * (3 * half_width + 3 * half_height) / 2
    return core - 4 * (slice_width + gap) * (slice_height + gap)


# Size the L from the slices, then heighten it until the top's own area fits
# Only the height grows, so that the channel between the context banks and slices 2 and 3
# stays within 12 um; the extra rows open under slice 1 and under slice 3.
half_width = snap_up(2 * margin + gap + slice_width, 1.08)
half_height = snap_up(2 * margin + 3 * gap + 2 * slice_height, 1.08)
while own_area(half_width, half_height) * utilization < top_area:
    half_height += 1.08

# Keep the outline fixed at RTL freeze, where the settings give its height
if tcl(design, "info exists outline_height") == "1":
    half_height = number(design, "outline_height") / 2
half_width = round(half_width, 3)
half_height = round(half_height, 3)
width = 2 * half_width
height = 2 * half_height
print(f"Top logic and SRAMs {top_area:.0f} um2, slices {slice_width:.2f} x {slice_height:.2f} um, "
      f"L outline {width:.2f} x {height:.2f} um with a {half_width:.2f} x {half_height:.2f} um notch")

# Create the L outline around the north-east notch
die = [(0, 0), (width, 0), (width, half_height), (half_width, half_height), (half_width, height), (0, height)]
core = [(margin, margin), (width - margin, margin), (width - margin, half_height - margin),
        (half_width - margin, half_height - margin), (half_width - margin, height - margin), (margin, height - margin)]
polygon = lambda points: " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
tcl(design, f"initialize_floorplan -site $site -die_area {{{polygon(die)}}} -core_area {{{polygon(core)}}}")
tcl(design, "source $platform_dir/openRoad/make_tracks.tcl")


def place(inst, x, y, orientation="R0"):
    tcl(design, f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                f"-orientation {orientation}")
    inst.setPlacementStatus("FIRM")


# Stack slices 0 and 1 against the notch's west edge, slices 2 and 3 under its south edge
by_name = {inst.getName(): inst for inst in slices}
west_arm_x = half_width - margin - gap - slice_width
# Slice 0 stands half a channel from the core edge, and the channel under it holds rows for the
# buffer that drives slice 0's clock pin on its south edge. With the 4.32 um channel less two
# 2.0 um halos, legalization put that buffer 68 um from the pin (run 020).
west_channel = number(design, "west_channel")
slice0_y = height - margin - gap / 2 - slice_height
place(by_name["u_slice0"], west_arm_x, slice0_y)
place(by_name["u_slice1"], west_arm_x, slice0_y - west_channel - slice_height)
# Spread the rows that the height added over the east arm's three gaps while each stays a
# channel, so that no strip between 12 and 24 um opens under slice 3.
east_arm_x = width - margin - gap - slice_width
east_extra = half_height - 2 * margin - 3 * gap - 2 * slice_height
share = math.floor(east_extra / 3 / 0.54) * 0.54
if margin + gap + share > CHANNEL_LIMIT - 0.5:
    share = 0.0
slice2_y = half_height - margin - gap - share - slice_height
place(by_name["u_slice2"], east_arm_x, slice2_y)
place(by_name["u_slice3"], east_arm_x, slice2_y - gap - share - slice_height)
print(f"Slices 2 and 3 moved {share:.2f} um apart and from the notch, {east_extra - 2 * share:.2f} um added under slice 3")

# Put the context banks side by side under slice 1, one channel from it, pins facing the context lane
# Stacked, they and the page-frame list walled off the middle of the quadrant, and the write
# streams of slices 2 and 3 ran round them to the merge.
banks = macros(block, "fakeram7_256x256")
bank_width = banks[0].getMaster().getWidth() / dbu
bank_height = banks[0].getMaster().getHeight() / dbu
lane = number(design, "context_lane")
bank_x = half_width - margin - gap - bank_width
bank_top = by_name["u_slice1"].getBBox().yMin() / dbu - gap
bank_y = bank_top - bank_height
place(banks[1], bank_x, bank_y)
place(banks[0], bank_x - lane - bank_width, bank_y, "MY")

# Stand the page-frame list against the west edge, pins facing east
frames = macros(block, "fakeram7_2048x39")[0]
frames_height = frames.getMaster().getHeight() / dbu
frames_y = bank_top - frames_height
place(frames, snap_up(margin + 0.2, 0.054), frames_y, "MY")

# Place the AXI4-Lite, clock, reset and scan pins on the west edge of the south-west quadrant
pitch = number(design, "pin_pitch")
west = (ports(block, r"s_axil_(aw|w|b|ar|r)valid") + ports(block, r"s_axil_.*ready")
        + ports(block, r"s_axil_.*addr.*") + ports(block, r"s_axil_wdata.*") + ports(block, r"s_axil_wstrb.*")
        + ports(block, r"s_axil_rdata.*") + ports(block, r"s_axil_.resp.*")
        + ports(block, r"clk_core|rst_core_n|rst_cfg_n|rst_dma_n|cfg_phase")
        + ports(block, r"scan_in|scan_en|test_mode|scan_out"))
# Keep the row under the page-frame list
west_start = snap(min(half_height / 2, frames_y - 30.0) + pitch * len(west) / 2, 0.048) + 0.016
place_pin_row(design, west, "M4", "y", 0, west_start, -pitch)

# Place the AXI4 write master and completion pins along the south edge of the south-west quadrant
# They alternate between the two vertical pin layers, on tracks clear of each layer's supply
# straps. On M5 alone at 0.144 um, their wires crowded the logic above them (run 020).
south = (ports(block, r"m_axi_aw.*") + ports(block, r"m_axi_w(valid|ready|last)") + ports(block, r"m_axi_wstrb.*")
         + ports(block, r"m_axi_wdata.*") + ports(block, r"m_axi_b.*") + ports(block, r"cpl_.*"))
south_layers = setting(design, "south_pin_layers").split()
first = margin + halo
last = half_width - margin - halo
tracks = {}
for index, layer_name in enumerate(south_layers):
    layer = block.getTech().findLayer(layer_name)
    strap_offset, strap_pitch, strap_span = (float(value) for value in
                                             tcl(design, f"dict get $pin_layer_straps {layer_name}").split())
    count = (len(south) + len(south_layers) - 1 - index) // len(south_layers)
    free = [x / dbu for x in block.findTrackGrid(layer).getGridX()
            if first <= x / dbu <= last
            and not (x / dbu - margin - strap_offset + 0.15) % strap_pitch <= strap_span + 0.3]
    step = len(free) / count
    tracks[layer_name] = [free[int(slot * step)] for slot in range(count)]
slots = sorted((x, layer_name) for layer_name, xs in tracks.items() for x in xs)
for name, (x, layer_name) in zip(south, slots):
    tcl(design, f"place_pin -pin_name {{{name}}} -layer {layer_name} -location {{{x:.3f} 0.000}} "
                f"-pin_size {{{0.024 if layer_name == 'M5' else 0.032:.3f} 0.240}}")

# Place each payload stream beside its slice's payload pins: 0 and 1 on the notch's west edge
for index in (0, 1):
    slice_top = block.findInst(f"u_slice{index}").getBBox().yMax() / dbu
    names = (ports(block, rf"pay{index}_(valid|ready|first|last)") + ports(block, rf"pay{index}_bytes.*")
             + ports(block, rf"pay{index}_conn.*") + ports(block, rf"pay{index}_data.*"))
    place_pin_row(design, names, "M4", "y", half_width, snap(slice_top - 2.0, 0.048) + 0.012, -pitch)

# Streams 2 and 3 on the notch's south edge, 3 nearest the east
# Stream 3's wires run past slice 2 to slice 3's pins at the arm's east edge. With stream 2 nearest
# the east they were 166 um long, and run 032's route missed setup by 35.5 ps at slice 3's pins.
stream_length = 146 * pitch
for index, offset in ((3, 1), (2, 2)):
    names = (ports(block, rf"pay{index}_(valid|ready|first|last)") + ports(block, rf"pay{index}_bytes.*")
             + ports(block, rf"pay{index}_conn.*") + ports(block, rf"pay{index}_data.*"))
    start = snap(width - margin - gap - offset * (stream_length + 2.0), 0.048) + 0.012
    place_pin_row(design, names, "M5", "x", half_height, start, pitch)

unplaced = [term.getName() for term in block.getBTerms()
            if term.getSigType() not in ("POWER", "GROUND") and not term.getBPins()]
if unplaced:
    raise SystemExit(f"Pins without a place in the floorplan: {' '.join(unplaced)}")

# Move the pins inside the die and onto tracks
print(f"Pins moved inside the die and onto tracks: {pins_inside_die(block)}")

# Insert taps and end caps, with rows cut back around the slices and SRAMs
tcl(design, f"tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell "
            f"-halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(f"{out_dir}/2_floorplan.odb")
print(f"Top die {width:.2f} x {height:.2f} um (L), {len(west)} west pins, {len(south)} south pins")
