# Late clocks for clock gates

# Clock the gates whose enables still miss later
# An enable from an input port (the AXI ready inputs at the top) keeps too little of the cycle for
# a gate that the tree clocks well ahead of its flops. Such a gate gets clock buffers ahead of its
# clock pin, one at a time, while the paths that start at its flops keep their margin.
proc gated_flops {net} {
  set flops {}
  if {$net eq "NULL"} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set flops [concat $flops [gated_flops [[$inst findITerm Y] getNet]]]
    } else {
      lappend flops $inst
    }
  }
  return $flops
}
set gate_buffer [lindex $clock_buffers 0]

# Keep the gated registers within the late limit from the mean clock arrival
source flow/clock_offsets.tcl
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $clock_unchain_gates} continue
  set enable [get_pins [$gate getName]/ENA]
  if {[get_property $enable slack_max] >= $cts_setup_margin} continue
  set outputs {}
  foreach flop [gated_flops [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$flop getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend outputs [get_pins [$flop getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {$outputs eq {}} continue
  set start [get_property $enable slack_max]
  set offsets [clock_offsets clk_core]
  set latest -1e9
  foreach flop [gated_flops [[$gate findITerm GCLK] getNet]] {
    set clock_iterm [$flop findITerm CLK]
    if {$clock_iterm ne "NULL" && [dict exists $offsets $clock_iterm]} {
      set latest [expr {max($latest, [dict get $offsets $clock_iterm])}]
    }
  }
  set added 0
  while {$added < $gate_delay_buffers} {
    set enable_slack [get_property $enable slack_max]
    set output_slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$enable_slack >= $cts_setup_margin || $output_slack < $enable_slack + $gate_delay_reserve} break
    if {$latest + ($added + 1) * $clock_buffer_delay > $late_clock_limit} break
    set clock_pin [$gate findITerm CLK]
    set box [$clock_pin getBBox]
    incr added
    insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name [string map {/ _ \\ {}} [$gate getName]]_late_$added
    [$clock_pin getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
  puts [format "Gate %s: enable %.1f to %.1f ps with %d clock buffers ahead, latest flop %.1f ps from the mean, flop outputs %.1f ps" \
    [$gate getName] $start [get_property $enable slack_max] $added $latest \
    [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]]
}
