# Detailed route

set stage_in 10_grt
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Stop the router after a given number of passes, when the run asks for it
# A first pass through every stage accepts the violations left, so that sign-off can list them.
# The router counts its end iteration in, so -droute_end_iter 1 ran two passes.
set route_passes {}
if {[info exists ::env(ROUTE_PASSES)]} {
  set route_passes [list -droute_end_iter [expr {$::env(ROUTE_PASSES) - 1}]]
  puts "Detailed route stops after $::env(ROUTE_PASSES) passes"
}

# Route on the global guides
detailed_route -output_drc $out_dir/11_route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1 {*}$route_passes

# Repair antennas and route again, none on this kit's rules
set iteration 0
while {[check_antennas] && $iteration < $antenna_iterations} {
  repair_antennas
  detailed_route -output_drc $out_dir/11_route_drc.rpt \
    -verbose 1 {*}$route_passes
  incr iteration
}

# Check that every net is routed
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Detailed route: $unrouted nets without wires"

# Write the database before extraction, which drops the router's patches
write_db $out_dir/11_route.odb
# Extract, and read the parasitics back into each corner, since extraction annotates only the first
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/11_route.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/11_route.spef
}

set stage 11_route
source flow/report.tcl
source flow/clock_report.tcl
