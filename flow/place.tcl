# Placement

set stage_in 4_pdn
source flow/load.tcl
read_sdc constraints/$::env(LEVEL)_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Free the scan enable and test mode, which the functional constraints hold at 0,
# so that repair buffers their nets, which reach every scan flop and clock gate
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports, so that each port drives or loads one cell
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Place globally, driven by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
puts "Global placement: WNS [format %.1f [sta::worst_slack -max -corner ss]] ps"
write_db $out_dir/5_1_global_place.odb

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Mend the slew and load limits again, since setup repair can leave a net over them
repair_design

# Legalize, reaching twice the default distance
# A cell that global placement leaves in the top's notch is 26 um or more from the nearest row.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement
estimate_parasitics -placement

set stage 5_place
source flow/report.tcl
write_db $out_dir/5_place.odb
