# Slice settings

# Synthesis
set clock_period_ps 1000
set synth_keep_modules {rxe_parser rxe_connstate rxe_aligner rxe_guard rxe_tagcheck rxe_compactor}
set hardened_blocks {}
set macros {fakeram_256x128 fakeram_256x64}
set block_macros {}

# Floorplan
# The carry SRAM (84 um) and a 7.8 um band of rows below it set the core height (340 rows).
set core_height 91.80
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
