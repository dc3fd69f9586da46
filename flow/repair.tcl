# Repair on extracted parasitics

set stage_in 11_route
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
unset_case_analysis [get_ports {scan_en test_mode}]
foreach corner $corners {
  read_spef -corner $corner $out_dir/11_route.spef
}
set block [ord::get_db_block]
puts "Routed: WNS [format %.1f [sta::worst_slack -max -corner ss]] ps, hold [format %.1f [sta::worst_slack -min -corner ff]] ps at ff"

# Hand a first pass's routing on unchanged, since each repair reroutes the whole block
if {[info exists ::env(ROUTE_PASSES)]} {
  puts "Repair left out after a detailed route of $::env(ROUTE_PASSES) passes"
  write_db $out_dir/12_repair.odb
  exit
}

# Note where every cell stands, and lock it
# The legalizer would otherwise move and unmirror routed cells, whose wires then no longer meet
# their pins. Only new and resized cells move.
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew and capacitance, then hold, and legalize the new buffers
# Extraction finds slews over the limit on the aligner's wide nets that global route's
# estimate left a little under it.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization

# Free the resized cells too, so that the legalizer can make room for them
foreach inst $locked {
  if {[lindex [dict get $before [$inst getName]] 2] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement
global_connect
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new, moved or resized cell, so that the router joins them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Repair touched [dict size $touched] nets"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $out_dir/12_congestion.rpt
if {[dict size $touched]} {
  detailed_route -output_drc $out_dir/12_route_drc.rpt -verbose 1
}

write_db $out_dir/12_repair.odb
