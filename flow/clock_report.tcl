# Clock, hold and spare report

# Measure clock arrival at the registers, midway between early and late
lassign [::clock_arrival::measure clk_core] clock_name arrivals means

# Find the registers on port paths, the scan enable and test mode aside
set port_registers {}
set inputs [get_ports -quiet [all_inputs -no_clocks] -filter "name != scan_en && name != test_mode"]
set cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]
set cells [concat $cells [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
foreach cell $cells {
  dict set port_registers [get_full_name $cell] 1
}

set lines {}
foreach corner [dict keys $means] {
  set mean [dict get $means $corner]
  set low ""
  set high ""
  set port_offset 0.0
  dict for {pin pin_times} $arrivals {
    set time [dict get $pin_times $corner]
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      set port_offset [expr {max($port_offset, abs($time - $mean))}]
    }
  }
  lappend lines [format "Clock at %s: latency %.1f to %.1f ps, mean %.1f ps; port registers within %.1f ps of the mean" \
    $corner [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$mean * 1e12}] [expr {$port_offset * 1e12}]]
}

# Compare the divided clock with the core clock at the slow corner, against the skew budget
if {[info exists divided_clock_gate] && [dict exists $means ss] && [llength [get_clocks -quiet clk_cfg]]} {
  set divided_means [lindex [::clock_arrival::measure clk_cfg] 2]
  lappend lines [format "Divided clock at ss: clk_cfg mean %.1f ps, %.1f ps from clk_core's mean, budget %.0f ps" \
    [expr {[dict get $divided_means ss] * 1e12}] [expr {([dict get $divided_means ss] - [dict get $means ss]) * 1e12}] \
    $divided_clock_skew]
}

# Find the slowest clock pin slew at the slow corner
set worst_slew 0.0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set slew [sta::get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set slew_corner [expr {[lindex $corners 0] eq "ss" ? "the slow corner" : [lindex $corners 0]}]
lappend lines [format "Clock pin slew at %s at most %.1f ps (%s)" $slew_corner $worst_slew $worst_pin]

# Time hold at each corner
foreach corner $corners {
  lappend lines [format "Hold at %s: worst %.1f ps, total %.1f ps" $corner \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

# Count spare cells
set spares 0
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} continue
  incr instances
  if {[string match spare_* [$inst getName]] && ![string match spare_*_tie [$inst getName]]} {
    incr spares
  }
}
lappend lines [format "Spare cells %d, %.2f%% of %d instances" $spares [expr {100.0 * $spares / $instances}] $instances]

report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/${stage}_hold.rpt

set summary [open $out_dir/$stage.txt a]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
