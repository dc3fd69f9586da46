# Late clocks for registers

# Clock the registers whose inputs still miss later
# At the top the AXI ready inputs arrive 550 ps into the cycle and fan out over 200 um to the
# skids' count and level registers, whose own outputs have more than 100 ps to spare. Each round
# puts one clock buffer ahead of the missing registers of a leaf net, as long as every path from
# them keeps the reserve.
# Registers on port paths must stay within the sign-off window around the mean clock arrival,
# so no register is clocked later than the late limit.
source flow/clock_offsets.tcl
set flop_buffer [lindex $clock_buffers 0]
set delayed 0
for {set round 1} {$round <= $flop_delay_buffers} {incr round} {
  set offsets [clock_offsets clk_core]
  # Read the endpoints first, since a later query drops the paths
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $cts_setup_margin] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }

  set leaves {}
  foreach endpoint_slack $endpoints {
    lassign $endpoint_slack endpoint slack
    set cell [get_cells -of_objects $endpoint]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]
        || ![[$inst getMaster] isSequential]} continue

    # Keep the reserve on the paths that start at the register
    set clock_pin ""
    set output_slack 1e9
    foreach pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      if {[$iterm isClocked]} {
        set clock_pin $pin
      } elseif {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set output_slack [expr {min($output_slack, [get_property $pin slack_max])}]
      }
    }
    if {$clock_pin eq "" || $output_slack < $slack + $flop_delay_reserve} continue
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    if {![dict exists $offsets $clock_iterm]
        || [dict get $offsets $clock_iterm] + $clock_buffer_delay > $late_clock_limit} continue
    set clock_net [$clock_iterm getNet]
    if {$clock_net eq "NULL"} continue
    dict lappend leaves [$clock_net getName] $clock_pin
  }
  if {[dict size $leaves] == 0} break

  # Put one buffer ahead of each leaf's missing registers
  dict for {net_name pins} $leaves {
    set x 0
    set y 0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set count [llength $pins]
    incr delayed
    insert_buffer -buffer_cell $flop_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
      -buffer_name late_flops_$delayed
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
  puts [format "Late registers, round %d: %d leaves, WNS %.1f ps" $round [dict size $leaves] \
    [sta::worst_slack -max -corner ss]]
}
puts "Late registers: $delayed clock buffers"
