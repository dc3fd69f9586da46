# Top settings

# Synthesis
set clock_period_ps 1000
set synth_keep_modules {rxe_clkrst rxe_regs rxe_ctx rxe_pfl rxe_merge rxe_cpl}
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
set pin_pitch 0.144
# Room for the context arbiter between the page-frame list and the context banks
set context_lane 10.8

# Power grid
set strap_pitch 5.4

# Placement
set top_routing_layer M7
set place_density 0.60
set setup_margin 10
set max_utilization 70
