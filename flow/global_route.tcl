# Global route

set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "9_cts"}]
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Free the scan enable and test mode, as in the tree's repair
unset_case_analysis [get_ports {scan_en test_mode}]

# Route globally on M2 to the slice's top layer, the clock from M4
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
if {[info exists layer_adjustments]} {
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  set_global_routing_layer_adjustment M2-$top_routing_layer $layer_adjustment
}
pin_access
global_route -congestion_report_file $out_dir/10_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Global route: WNS [format %.1f [sta::worst_slack -max -corner ss]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair on global route parasitics
repair_design
repair_timing -setup -setup_margin $global_route_setup_margin -max_utilization $max_utilization

# Repair hold, on placement parasitics where the settings ask for it
# On global route parasitics every hold buffer makes the router find pin access again around it,
# and at the top 1,410 failing endpoints took over 17 minutes without ending a pass.
if {[info exists global_route_hold_parasitics] && $global_route_hold_parasitics eq "placement"} {
  global_route -start_incremental
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $global_route_hold_margin -max_utilization $max_utilization
} else {
  repair_timing -hold -hold_margin $global_route_hold_margin -max_utilization $max_utilization
  global_route -start_incremental
}

# Legalize the repairs and route their nets again
detailed_placement
optimize_mirroring
check_placement
global_route -end_incremental -congestion_report_file $out_dir/10_congestion_repair.rpt
estimate_parasitics -global_routing

global_connect

# Repair antennas, none on this kit's rules
if {[check_antennas]} {
  repair_antennas -iterations $antenna_iterations
  check_placement
}

set stage 10_grt
source flow/report.tcl
source flow/clock_report.tcl
write_db $out_dir/10_grt.odb
