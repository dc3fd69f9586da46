# Slice floorplan

import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from layout import (open_design, tcl, number, setting, ports, macros, cell_area_um2,
                    macro_area_um2, scan_twin, place_pin_row, pins_inside_die, snap, snap_up)

out_dir = os.environ["OUT_DIR"]
design = open_design(f"{out_dir}/1_synth.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Size the core from the synthesized area, counting flops at their scan size
cell_area = cell_area_um2(design, scan_twin)
sram_area = macro_area_um2(block, dbu)
utilization = number(design, "target_utilization")
core_height = number(design, "core_height")
margin = number(design, "core_margin")
# Keep the outline fixed at RTL freeze, where the settings give its width
if tcl(design, "info exists core_width") == "1":
    core_width = number(design, "core_width")
else:
    core_width = snap_up((cell_area + sram_area) / utilization / core_height, 0.432)
die_width = round(core_width + 2 * margin, 3)
die_height = round(core_height + 2 * margin, 3)
print(f"Cells {cell_area:.0f} um2 with scan flops, SRAMs {sram_area:.0f} um2, "
      f"core {core_width:.2f} x {core_height:.2f} um at {100 * (cell_area + sram_area) / core_width / core_height:.1f}%")

# Create the outline and rows
tcl(design, f"initialize_floorplan -site $site "
            f"-die_area {{0 0 {die_width} {die_height}}} "
            f"-core_area {{{margin} {margin} {margin + core_width} {margin + core_height}}}")
tcl(design, "source $platform_dir/openRoad/make_tracks.tcl")

# Put the carry SRAM in the north-west corner, mirrored so that its pins face east
carry = macros(block, "fakeram_256x128")[0]
carry_width = carry.getMaster().getWidth() / dbu
carry_height = carry.getMaster().getHeight() / dbu
tcl(design, f"place_macro -macro_name {carry.getName()} -orientation MY "
            f"-location {{{margin} {margin + core_height - carry_height}}}")
carry.setPlacementStatus("FIRM")

# Put the state SRAM in the south-east corner, its pins facing west
state = macros(block, "fakeram_256x64")[0]
state_width = state.getMaster().getWidth() / dbu
tcl(design, f"place_macro -macro_name {state.getName()} -orientation R0 "
            f"-location {{{margin + core_width - state_width} {margin}}}")
state.setPlacementStatus("FIRM")

# Place the payload pins on the east edge, from the north-east corner down
pitch = number(design, "pin_pitch")
east = (ports(block, r"pay_(valid|ready|first|last)") + ports(block, r"pay_bytes.*")
        + ports(block, r"pay_conn.*") + ports(block, r"pay_data.*"))
place_pin_row(design, east, "M4", "y", die_width, snap(die_height - margin - 1.0, 0.048), -pitch)

# Place outputs, context and control pins on the south edge, between the SRAMs
south = (ports(block, r"hw_(valid|end)") + ports(block, r"hw_page.*") + ports(block, r"hw_word.*")
         + ports(block, r"hw_strb.*") + ports(block, r"hw_data.*") + ports(block, r"hw_skid_level.*")
         + ports(block, r"clk_core|rst_core_n|cfg_enable|scan_in|scan_en|test_mode|scan_out")
         + ports(block, r"ctx_req.*") + ports(block, r"ctx_rsp_valid") + ports(block, r"ctx_rsp_data.*")
         + ports(block, r"done_.*") + ports(block, r"esc_.*"))
halo = number(design, "macro_halo")
span_start = margin + carry_width + halo
span_end = margin + core_width - state_width - halo
south_pitch = min(pitch, int((span_end - span_start) / (len(south) - 1) / 0.048) * 0.048)
if south_pitch < 0.096:
    raise SystemExit(f"{len(south)} south pins do not fit in the {span_end - span_start:.1f} um "
                     f"between the SRAMs at two tracks each")
row_length = south_pitch * (len(south) - 1)
start = snap((span_start + span_end - row_length) / 2, 0.048) + 0.012
place_pin_row(design, south, "M5", "x", 0, start, south_pitch)

# Check that every signal pin has a place
unplaced = [term.getName() for term in block.getBTerms()
            if term.getSigType() not in ("POWER", "GROUND") and not term.getBPins()]
if unplaced:
    raise SystemExit(f"Pins without a place in the floorplan: {' '.join(unplaced)}")

# Move the pins inside the die and onto tracks
print(f"Pins moved inside the die and onto tracks: {pins_inside_die(block)}")

# Insert taps and end caps, with rows cut back around the SRAMs
tcl(design, f"tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell "
            f"-halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(f"{out_dir}/2_floorplan.odb")
print(f"Slice die {die_width:.2f} x {die_height:.2f} um, {len(east)} east pins, {len(south)} south pins")
