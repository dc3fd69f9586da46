# Repair on extracted parasitics

set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "11_route"}]
set stage_out [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "12_repair"}]
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
unset_case_analysis [get_ports {scan_en test_mode}]
# Read the router's extraction, or extract again after an earlier repair
if {$stage_in eq "11_route"} {
  set spef $out_dir/11_route.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $out_dir/${stage_in}.spef
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
foreach corner $corners {
  puts [format "Routed, %s: WNS %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Hand a first pass's routing on unchanged, since each repair reroutes the whole block
if {[info exists ::env(ROUTE_PASSES)]} {
  puts "Repair left out after a detailed route of $::env(ROUTE_PASSES) passes"
  write_db $out_dir/$stage_out.odb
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

# Take the wires off the scan-enable nets too, when any net is routed again
# Routed again after a repair, the router found no access point on untouched scan-enable pins
# (DRT-1231) and stopped, at the top once in its third pass, and each retry started the route
# over. With these nets routed again as well, the slice's repair met no such pin.
set repaired [dict size $touched]
if {$repaired} {
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} continue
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
puts "Repair touched $repaired nets, routed again with [expr {[dict size $touched] - $repaired}] scan-enable nets"

# Route the touched nets again
global_route -end_incremental -congestion_report_file $out_dir/${stage_out}_congestion.rpt
source flow/route_retry.tcl
if {[dict size $touched]} {
  route_retrying $out_dir/${stage_out}_route_drc.rpt
}

# Write the database before extraction, which drops the router's patches
# The slice of run 023, written after it, had four M2 shapes of its database missing from
# the GDS in sign-off's LVS.
write_db $out_dir/$stage_out.odb

# Time the repaired block again on its new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$stage_out.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/$stage_out.spef
}
set summary [open $out_dir/$stage_out.txt w]
foreach corner $corners {
  set line [format "Repaired, %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${stage_out}_hold.rpt
