# Clock balance

# Offset of the divided clock's mean register arrival from the core clock's, at the slow corner (ps)
# Only the slow corner is read: with both corners loaded, the fast corner's divided clock takes
# the slow latency up to the divider gate.
proc divided_clock_offset {} {
  set core [lindex [::clock_arrival::measure clk_core] 2]
  set divided [lindex [::clock_arrival::measure clk_cfg] 2]
  return [expr {([dict get $divided ss] - [dict get $core ss]) * 1e12}]
}

# Branch balance

# Find the register clock pins behind a clock net, through the tree's buffers
proc branch_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set pins [concat $pins [branch_clock_pins [[$inst findITerm Y] getNet]]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Collect the branches, each gate and each leaf buffer of the ungated trees, by their clock
# The divider's gate is balanced below, and a gate or leaf behind it serves clk_cfg. A leaf
# behind another gate moves with that gate.
set divider_net [[[$block findInst $divided_clock_gate] findITerm GCLK] getNet]
set clock_port_net [[$block findBTerm clk_core] getNet]
set branch_pins {}
set branch_clock {}
set branch_input {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [$inst getName] ni $clock_unchain_gates} {
    set input CLK
    set output_net [[$inst findITerm GCLK] getNet]
  } elseif {[string match BUF* $master] && ![string match clkload* [$inst getName]]} {
    set input A
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach iterm [$output_net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [string match clkload* [[$iterm getInst] getName]]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock] || ![$load isSequential] || [string match ICG* [$load getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
  } else {
    continue
  }
  if {$output_net eq "NULL"} continue
  set source [clock_source_net [[$inst findITerm $input] getNet]]
  if {$source eq $clock_port_net} {
    dict set branch_clock $inst clk_core
  } elseif {$source eq $divider_net} {
    dict set branch_clock $inst clk_cfg
  } else {
    continue
  }
  dict set branch_input $inst $input
  dict set branch_pins $inst [branch_clock_pins $output_net]
}

# Delay each branch whose registers arrive early, one clock buffer a round
# The builder balances a gate as a sink of the macro tree, not by its registers, and at the top
# the registers' latency at SS spread over 239 ps. With buffers ahead of the early gates alone it
# was 167 ps, but the mean then moved later and the merge's ungated registers, 23 ps ahead of
# it at FF, launched 1,960 of the hold misses there. A branch whose registers arrive late is
# left alone.
source flow/clock_offsets.tcl
set branch_buffer [lindex $clock_buffers 0]
set branch_delays {}
set rounds 0
for {set round 1} {$round <= $clock_gate_rounds} {incr round} {
  set offsets [dict create clk_core [clock_offsets clk_core] clk_cfg [clock_offsets clk_cfg]]
  set early {}
  dict for {branch pins} $branch_pins {
    set register_offsets [dict get $offsets [dict get $branch_clock $branch]]
    set sum 0.0
    set count 0
    foreach iterm $pins {
      if {[dict exists $register_offsets $iterm]} {
        set sum [expr {$sum + [dict get $register_offsets $iterm]}]
        incr count
      }
    }
    if {$count == 0 || $sum / $count >= -$clock_gate_skew} continue
    if {[dict exists $branch_delays $branch] && [dict get $branch_delays $branch] >= $clock_gate_delays} continue
    lappend early $branch
  }
  if {![llength $early]} break
  foreach branch $early {
    dict incr branch_delays $branch
    set input_pin [$branch findITerm [dict get $branch_input $branch]]
    set box [$input_pin getBBox]
    insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins [$branch getName]/[dict get $branch_input $branch]] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name [string map {/ _ \\ {}} [$branch getName]]_balance_[dict get $branch_delays $branch]
    [$input_pin getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
  set rounds $round
  puts "Clock branches, round $round: [llength $early] early branches delayed"
}
set delay_count [tcl::mathop::+ 0 {*}[dict values $branch_delays]]
puts "Clock branches: [dict size $branch_delays] of [dict size $branch_pins] gates and leaves took $delay_count clock buffers in $rounds rounds; skew budget $clock_gate_skew ps"

# Divided clock balance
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
