# Slice settings

# Synthesis
set clock_period_ps 1000
set synth_keep_modules {rxe_parser rxe_connstate rxe_aligner rxe_guard rxe_tagcheck rxe_compactor rxe_ready_gate}
set hardened_blocks {}
set macros {fakeram_256x128 fakeram_256x64}
set block_macros {}

# Floorplan
# The carry SRAM (84 um) and a 7.8 um band of rows below it set the core height (340 rows).
set core_height 91.80
# The outline was fixed at RTL freeze (132.62 x 93.96 um, run 020), so later netlists keep its width
set core_width 130.464
set core_margin 1.08
set target_utilization 0.52
set macro_halo 2.0
set pin_pitch 0.192

# Power grid
# M5 straps every 2.976 um keep the slice's share of the IR drop (1.0%) small.
set strap_width 0.12
set strap_pitch 2.976

# Placement
set top_routing_layer M5
set place_density 0.62
set setup_margin 10
set max_utilization 70
# Spare cells
# A group of gates and one scan flop, tied low, stands at each point of a grid over the core.
# The share counts every instance of the placed slice and leaves room for the tree and hold
# buffers that come later, since the specification's 2% holds for the final count.
set spare_share 0.025
# Spares farther than this from their group's tie cell (um) take a tie cell of their own
set spare_tie_distance 20
set spare_group {
  NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 3
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_L 1
}
# One more group beside the payload ready flop, with the registered page edge that the respin's
# ready rule reads (change A). The skid level flops stay at their pins, as port registers.
set spare_anchors {
  {anchor {pay_ready$_DFF_P_} carried {{edge_seen$_SDFF_PN0_}}}
}

# Scan chains
# One chain at 100 MHz shift. Flops are taken in horizontal bands, west half upwards and
# east half downwards, so that the chain leaves and returns at the scan pins.
set scan_chains 1
set scan_band_height 3.24
set scan_port_buffer BUFx4_ASAP7_75t_R
set scan_group_gates {}
set scan_chain_end {}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_options {-sink_clustering_enable}
set clock_unchain_gates {}
set clock_wire_layer M5
set cts_setup_margin 10
set cts_hold_margin 10

# Routing
set layer_adjustment 0.25
set antenna_iterations 5

# Global route reads setup some 20 ps better and hold some 6 ps better than the extracted route,
# so its repair aims wider. A hold margin of 20 ps there took 3,155 scan and data endpoints, so
# it stays near the tree's, and the last repair runs on extracted parasitics.
set global_route_setup_margin 40
set global_route_hold_margin 12

# Repair
set route_hold_margin 8
set route_slew_margin 5

# Finish
# The filler takes each gap's threshold flavour from its neighbours, so every flavour needs fill.
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Views
# Input checks are tables over these input slews (ps), which span what the top delivers up to the
# kit's 320 ps limit. The clock pin takes the slew that the top's tree gives it (18 to 21 ps in
# run 030).
set view_input_slews {0 50 100 200 320}
set view_clock_slew 20
