# ECO route

set stage_in eco
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]

# Take the wires off every net that the ECO changed
set handle [open $out_dir/eco.nets]
set eco_nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO net $name is not in $out_dir/$stage_in.odb"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets unrouted: [llength $eco_nets]"

# Global route the nets without wires, which are the ECO's alone
# An incremental global route (-start_incremental, then -end_incremental) on a database routed in
# an earlier session reroutes nothing (GRT-0009, rerouting 0 nets), which leaves the changed nets
# on their old guides and the new ones without any. A plain global route skips every net with wires.
global_route -congestion_report_file $out_dir/eco_congestion.rpt
foreach name $eco_nets {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    error "ECO net $name has no route guides"
  }
}

# Route in detail
source flow/route_retry.tcl
route_retrying $out_dir/eco_route_drc.rpt

# Count what the router left
set handle [open $out_dir/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "ECO route: $violations violations, [llength $unrouted] nets without wires"
if {[llength $unrouted]} {
  error "Nets without wires: [lrange $unrouted 0 9]"
}

# Write the final database and time the new wires
# Only the report is taken. A metal-only change allows no repair, which would add or move cells.
source flow/final_write.tcl

set summary [open $out_dir/13_final.txt a]
foreach corner $corners {
  set line [format "ECO, %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts $line
  puts $summary $line
}
puts $summary "ECO route: $violations violations, [llength $eco_nets] nets changed"
close $summary
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/13_final_hold.rpt

# Report the paths through the ECO's nets
report_checks -path_delay max -through [get_nets $eco_nets] -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/eco_setup.rpt
report_checks -path_delay min -through [get_nets $eco_nets] -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out_dir/eco_hold.rpt
