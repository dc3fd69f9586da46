# Top settings

# Synthesis
set clock_period_ps 1000
set synth_keep_modules {rxe_clkrst rxe_regs rxe_ctx rxe_pfl rxe_merge rxe_cpl rxe_late_select}
set hardened_blocks {rxe_slice}
set macros {fakeram7_256x256 fakeram7_2048x39}
# SRAMs inside the slice, read only so that its RTL elaborates
set block_macros {fakeram_256x128 fakeram_256x64}
# Enabled flops share a clock gate in groups of at least this size
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 2

# Floorplan
# The slices stand against the notch, 4.32 um from each other and from the top's core edge.
set core_margin 2.16
set block_gap 4.32
set macro_halo 2.0
set target_utilization 0.55
# The L's height was fixed at RTL freeze (282.96 x 434.16 um, run 020)
set outline_height 434.16
set pin_pitch 0.144
# Room for the context arbiter between the page-frame list and the context banks
set context_lane 10.8
# Channel between slices 0 and 1, wide enough for rows between the halos
set west_channel 10.8
# AXI4 write and completion pins on both vertical pin layers, clear of each layer's supply straps
# (offset from the core edge, pitch and width of a strap pair, as the power grid builds them)
set south_pin_layers {M5 M7}
set pin_layer_straps {M5 {1.5 5.4 0.312} M7 {1.5 10.8 0.672}}

# Power grid
set strap_pitch 5.4

# Placement
# Every session loads one corner: placement, the tree, global route and the repairs the slow one,
# and the hold repairs each corner of each mode in turn
set session_corners {ss}
set top_routing_layer M7
set place_density 0.55
set setup_margin 10
set max_utilization 70
# Layer adjustments of global route, so that the placer spreads where routing crowds
set place_layer_adjustments {M2 0.5 M3 0.45 M4 0.25 M5 0.15 M6-M7 0}
# Extra sites each side of the cells of these units
set place_spread {u_cpl 2}
# Inputs whose buffer stands at the pin (patterns)
# Stream 3's wires run past slice 2, and its buffers drive them from the notch's edge.
set pin_buffer_ports {m_axi_wready m_axi_awready pay3_valid pay3_first pay3_last pay3_data* pay3_conn* pay3_bytes*}

# Spare cells
# The same group as the slice's, on a grid over the L's core clear of the slices and SRAMs
set spare_share 0.025
# Spares farther than this from their group's tie cell (um) take a tie cell of their own
set spare_tie_distance 20
set spare_group {
  NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 3
  AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
  BUFx2_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_L 1
}

# Scan chains
# The top's flops shift ahead of the slices, which the RTL chains from slice 0 to slice 3 and
# on to scan_out. The clk_cfg flops go first.
set scan_chains 1
set scan_band_height 6.48
set scan_port_buffer BUFx4_ASAP7_75t_R
set scan_group_gates {u_clkrst/u_cfg_gate.u_icg}
set scan_chain_end u_slice0/scan_in

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_tree_options {-sink_clustering_enable}
set clock_unchain_gates {u_clkrst/u_cfg_gate.u_icg}
# The divider gate moves up the core tree, or takes delay buffers, until the mean arrival of the
# clk_cfg registers lies within this budget of clk_core's (ps)
set divided_clock_gate u_clkrst/u_cfg_gate.u_icg
set divided_clock_skew 12
set divided_clock_delays 12
set clock_wire_layer M5
set block_clock_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 10
set cts_hold_margin 10
# Clock buffers at most ahead of a gate whose enable misses, while its flops' paths keep this much
set gate_delay_buffers 8
set gate_delay_reserve 50
# Gates of port registers split into clones of this many flops at most
# A clone of 16 write-data registers strung 28 um along the south pin row had 91 ps of clock
# slew at SS after global route.
set gate_clone_flops 10
set gate_clone_cell ICGx4_ASAP7_75t_SL
# Clock buffers at most ahead of a register whose input misses, while its outputs keep this much
set flop_delay_buffers 3
set flop_delay_reserve 50
# Latest clock for a delayed gate or register, from the mean, against the 50 ps of the port window
set late_clock_limit 40
set clock_buffer_delay 20
# Leaf buffers farther than this from their flops' centroid move beside them (um)
set clock_leaf_distance 15
# Leaf nets whose loads span more than this (um) are split, a buffer to each part
set clock_leaf_span 40
set clock_split_buffer BUFx8_ASAP7_75t_L
# Gates and ungated leaf buffers whose registers arrive earlier than this from their clock's
# mean (ps) take clock buffers ahead of them, one a round, up to the given count each
set clock_gate_skew 15
set clock_gate_delays 6
set clock_gate_rounds 8

# Routing
# A quarter of each layer held back overflowed 185 times beside the context banks (run 015).
# With a tenth on every layer, M2 and M3 guides filled the south strip and the context lane,
# and detailed routing had 26,000 violations late in its first pass (run 016).
# With 0.55 on M2 and 0.05 on M6 and M7, the placement of the current sources kept 3 overflows
# after 15 extra iterations (1 on M2, 2 on M6), all in the channel between slices 2 and 3.
set layer_adjustments {M2 0.5 M3 0.45 M4 0.25 M5 0.15 M6-M7 0}
set antenna_iterations 5
set global_route_setup_margin 40
# Hold is repaired on placement parasitics, and the routed top of f8504b2 read its worst hold
# 11 ps below global route's figure and 1,024 endpoints under the route's margin, so that the
# repair after routing touched 1,066 nets and routed for over an hour (run 026).
set global_route_hold_margin 30
# Hold repair on global route parasitics stalled at the top in run 016. In run 026 it ended in
# 10 minutes but left 52 slew violations where placement parasitics left 15.
set global_route_hold_parasitics placement
# Sessions on global route parasitics before the detailed route (flow/grt_repair.tcl)
# Run 027's routed extraction against global route's parasitics: slews over the 320 ps limit at
# SS on nets estimated at 201 to 327 ps; hold at FF lower by 13 ps or more at 1% of 31,686
# endpoints and by 23 ps or more at 0.1%, by 31 ps behind a 148 um clock leaf wire
# (u_ctx/pending_tag[0]). Of run 027's endpoints, 2,421 lay under 15 ps at FF on global route
# parasitics and one at or over 15 ps failed after the route; a 20 ps margin put 12,700
# endpoints under it and took 11,680 hold buffers in a trial.
# Run 030's route read up to 373 ps at SS on eight context response nets to slices 0 and 2 that
# a global route of its 10_grt database put at 215 to 263 ps, over the 224 ps that 30 aims at.
# A margin of 45 aims at 176 ps, which the worst ratio seen (1.79) keeps under 320 ps, and added
# 498 cells to run 030's global route in a trial.
set grt_slew_margin 45
set grt_hold_margins {func:ss 10 func:ff 15 shift:ff 15 shift:ss 10}
# Leaf clock buffers farther than this from their driver (Manhattan, um) give their registers this
# much more hold uncertainty (ps) in those sessions (flow/far_leaves.tcl). Behind run 027's leaf
# 148 um from its driver, FF hold fell by 31 ps from global route to the routed extraction, and
# run 028 missed by 4.3 ps there with the 15 ps margin. Run 029's global route had 8 leaves over
# 100 um from their drivers. Run 032's slice 0 clock buffer stood 140 um from its leaf, itself 149 um
# from its driver, and FF hold at the slice's payload inputs fell by 34 ps after the route: the
# slice's clock came 15 ps later and the port reference 22 ps earlier.
set grt_far_leaf_distance 100
set grt_far_leaf_hold 30
# Share of nets (%) that the last session routes first on low-resistance layers
set grt_critical_nets 10
# Search of the second legalization in those sessions (um, x and y)
set grt_legalize_displacement {80 80}

# Repair
set route_hold_margin 8
set route_slew_margin 5
# Threshold swaps after the detailed route (flow/swap.tcl): the hold each session aims at, and
# the setup slack at the slow corner that a swapped cell keeps
set route_hold_targets {func:ss 2 func:ff 2 func:tt 2 shift:ff 2 shift:tt 2 shift:ss 2}
set route_swap_setup_guard 15

# Timing ECO
# After the swaps, on the routed top (flow/timing_eco.tcl): the setup slack at the slow corner
# under which a two-pin net into a slice takes a repeater half-way along its wire, and the hold
# slack at the fast corner that each endpoint's delay buffers aim at, one buffer a round, where
# the endpoint's setup slack at the fast corner is above the guard (ps). Run 032's misses: FF hold
# -22.2 ps at slice 0's payload pins (setup there +325 ps at FF), SS setup -35.5 ps at slice 3's.
set eco_setup_target 5
set eco_hold_target 5
set eco_hold_rounds 6
set eco_hold_setup_guard 150
set eco_repeater_cell BUFx12f_ASAP7_75t_SL
set eco_hold_cell BUFx2_ASAP7_75t_R
# How far (um, x and y) the legalizer may take a new cell from where it was inserted
set eco_legalize_displacement {80 80}

# Finish
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Views
# The top's timing views for the chip, written as the slice's are (flow/abstract.tcl): input
# checks as tables over these input slews (ps), the clock port at the slew given
set view_input_slews {0 50 100 200 320}
set view_clock_slew 20
