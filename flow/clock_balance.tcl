# Divided clock balance

# Offset of the divided clock's mean register arrival from the core clock's, at the slow corner (ps)
# Only the slow corner is read: with both corners loaded, the fast corner's divided clock takes
# the slow latency up to the divider gate.
proc divided_clock_offset {} {
  set core [lindex [::clock_arrival::measure clk_core] 2]
  set divided [lindex [::clock_arrival::measure clk_cfg] 2]
  return [expr {([dict get $divided ss] - [dict get $core ss]) * 1e12}]
}

set divider [$block findInst $divided_clock_gate]
set divider_clock [$divider findITerm CLK]
set offset [divided_clock_offset]
set start $offset
set raised 0
set delayed 0

# Raise the divider gate up the core tree while its registers come late
# Each level up takes one tree buffer and its wire out of clk_cfg's latency. A level that
# overshoots the budget the other way is taken back.
while {$offset > $divided_clock_skew} {
  set net [$divider_clock getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set parent [[[$driver getInst] findITerm A] getNet]
  $divider_clock disconnect
  $divider_clock connect $parent
  estimate_parasitics -placement
  set next [divided_clock_offset]
  if {$next < -$divided_clock_skew && abs($next) > abs($offset)} {
    $divider_clock disconnect
    $divider_clock connect $net
    estimate_parasitics -placement
    break
  }
  set offset $next
  incr raised
}

# Delay the divider gate while its registers come early
set delay_cell [lindex $clock_buffers 0]
while {$offset < -$divided_clock_skew && $delayed < $divided_clock_delays} {
  set box [$divider_clock getBBox]
  incr delayed
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$divider getName]/CLK] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name divider_delay_$delayed
  [$divider_clock getNet] setSigType CLOCK
  estimate_parasitics -placement
  set offset [divided_clock_offset]
}
puts [format "Divided clock: clk_cfg %.1f ps from clk_core's mean at ss, %.1f ps before, divider gate %d levels up, %d delay buffers; budget %.0f ps" \
  $offset $start $raised $delayed $divided_clock_skew]
