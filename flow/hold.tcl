# Hold repair at one corner of one mode

set stage_in $::env(STAGE_IN)
set stage $::env(STAGE)
source flow/gate_arcs.tcl
source flow/load.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$::env(LEVEL)_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Free the scan enable and test mode in the functional mode, so that shift paths get hold repair too
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
set corner [lindex $corners 0]
puts [format "Before repair, $mode %s: hold %.1f ps, hold TNS %.1f ps, WNS %.1f ps" $corner \
  [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
  [sta::worst_slack -max -corner $corner]]

# Repair hold at this corner alone
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization

# Legalize, the new buffers without the gap that other cells keep
# After some 4,000 hold buffers at FF, legalization found no place for 15 of the shift repair's
# buffers within its search window (run 023).
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added]} {
  set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 0 -right 0
}
detailed_placement
optimize_mirroring
check_placement
global_connect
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
