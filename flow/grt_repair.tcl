# Repair on global route parasitics at one corner of one mode, before the top's one detailed route

# The router has no incremental mode: after a repair it passes over the whole die again, as long
# as the first route (run 027: 116 repaired nets, two passes of 28 minutes each, then DRT-1231 on a
# pin that no repair touched). So the top repairs everything before its detailed route, on global
# route parasitics and with margins taken from run 027's routed extraction, and after the route
# only swaps cells for others with the same footprint (flow/swap.tcl).
#
# Each session routes globally afresh, since a database read back keeps the guides but not the
# router's own data, repairs, and legalizes. The last session (STAGE 10_grt) repairs setup at the
# slow corner before its hold, routes globally once more for the detailed router's guides, and
# reports.

source flow/mode_session.tcl
set_dont_use $dont_use_cells

# Free the scan enable and test mode in the functional mode, so that shift paths get repaired too
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# The last session, whose guides the detailed router follows, puts the most critical nets on the
# layers of least resistance. Stream 3's nets run 130 um past slice 2 to slice 3's pins, and run
# 033's last session left pay3_data[7] at -27.4 ps there with 155 ps of slew at the pin; the same
# session with the critical tenth of the nets on low-resistance layers read +5.7 ps there.
proc route_globally {} {
  global top_routing_layer layer_adjustments out_dir stage grt_critical_nets
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set critical {}
  if {$stage eq "10_grt"} {
    set critical [list -critical_nets_percentage $grt_critical_nets -resistance_aware]
  }
  global_route -congestion_report_file $out_dir/${stage}_congestion.rpt {*}$critical
  estimate_parasitics -global_routing
}

pin_access
route_globally
set before_line [figures "Before repair"]
puts $before_line
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Slew and capacitance at the slow corner, with the margin that the routed extraction needs
# Run 027's route read 113 slews over 320 ps at SS on nets that global route's parasitics put at
# 201 to 327 ps (median ratio 1.24, up to 1.79 on 200 um two-pin nets and on the 95 um response
# lines from the context unit to slice 1, among wide buses whose coupling the estimate leaves out).
# The fast corner is repaired too. Its views' larger input capacitances gave the loads of a
# 108-load net in u_regs 334 ps after run 030's route, where SS read 310 ps and the driver 20 ps.
if {$mode eq "func"} {
  repair_design -slew_margin $grt_slew_margin
}

# Setup at the slow corner in the last session, after every hold repair
if {$stage eq "10_grt"} {
  repair_timing -setup -setup_margin $global_route_setup_margin -max_utilization $max_utilization
}

# Hold at this corner
# Run 028's first slew repair here, 344 buffers and 76 resized cells, took the slow corner's hold
# from +3.2 to -17.6 ps, so the slow corner repairs hold after its own changes too.
# The resizer brings a changed net's parasitics up to date by routing it globally again, and at FF
# with 13,024 endpoints under the margin it ran over 20 minutes without a first report line (run
# 028). With the source set to placement after the global route's estimate, the nets that the
# repair leaves alone keep their global route parasitics and its new nets take placement
# estimates: the same repair ended in 57 s.
est::set_parasitics_src placement
source flow/far_leaves.tcl
repair_timing -hold -hold_margin [dict get $grt_hold_margins $mode:$corner] -max_utilization $max_utilization

# Legalize the added cells, and again with a wider search where the default window finds no site
# Run 033's FF session put 2,516 hold buffers in, many of them in the 6.5 um channel between slice
# 0's payload pins and the notch, and the default window (27 um) found no site for 7 of them.
if {[catch {source flow/legalize_added.tcl} message]} {
  puts "Legalizing again with a search of $grt_legalize_displacement um: $message"
  detailed_placement -max_displacement $grt_legalize_displacement
  optimize_mirroring
  check_placement
  global_connect
}

# Route globally again on the legal placement and time it
route_globally
set after_line [format "%s, %d cells added" [figures "After repair"] [llength $added]]
puts $after_line
set summary [open $out_dir/$stage.repair.txt w]
puts $summary $before_line
puts $summary $after_line
close $summary

if {$stage eq "10_grt"} {
  if {[check_antennas]} {
    repair_antennas -iterations $antenna_iterations
    check_placement
  }
  source flow/report.tcl
  source flow/clock_report.tcl
}
write_db $out_dir/$stage.odb
