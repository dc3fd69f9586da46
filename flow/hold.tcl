# Hold repair at one corner of one mode

source flow/mode_session.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# Free the scan enable and test mode in the functional mode, so that shift paths get hold repair too
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
puts [format "Before repair, $mode %s: hold %.1f ps, hold TNS %.1f ps, WNS %.1f ps" $corner \
  [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
  [sta::worst_slack -max -corner $corner]]

# Repair hold at this corner alone
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization

source flow/legalize_added.tcl
estimate_parasitics -placement

set summary [open $out_dir/$stage.txt w]
set line [format "After repair, $mode %s: hold %.1f ps, hold TNS %.1f ps, WNS %.1f ps, %d instances" $corner \
  [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
  [sta::worst_slack -max -corner $corner] [llength [$block getInsts]]]
puts $line
puts $summary $line
close $summary
source flow/clock_report.tcl
write_db $out_dir/$stage.odb
