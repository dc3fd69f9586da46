# Timing ECO on the routed top, one corner a session (ECO_STEP)
#   long:   at the slow corner, list the setup misses at a hardened block's input and the slew
#           misses at any load, on nets of one driver and one load, for a repeater half-way along
#           the routed wire (flow/timing_eco_midpoints.py finds the place);
#   insert: at the fast corner, insert those repeaters, then delay buffers at each hold miss's
#           endpoint until its slack reaches the target, and legalize the new cells alone;
#   route:  take the wires off every net that the insertions changed, and off every net whose M1
#           or M2 wires cross a new cell (flow/timing_eco_clear.py lists them), and route those
#           nets again.
# The routed top misses where the detailed route's clock and payload wires differ from global
# route's estimate: slice 0's clock input behind a 147 um leaf net (FF hold at its payload pins)
# and stream 3's payload over slice 2 (SS setup at slice 3's pins), runs/032.

set step $::env(ECO_STEP)
source flow/mode_session.tcl
set spef_file [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$out_dir/11_route.spef"}]
read_spef -corner $corner $spef_file
set long_file $out_dir/12_eco_long.tsv
set places_file $out_dir/12_eco_places.tsv
set nets_file $out_dir/12_eco.nets
set summary [open $out_dir/$stage.txt w]
proc say {line} {
  global summary
  puts $line
  puts $summary $line
}
say [figures "Before $step"]

if {$step eq "long"} {
  # Setup misses at block inputs on nets of one driver and one load
  set handle [open $long_file w]
  set count 0
  set listed [dict create]
  # Path objects do not outlive a further timing query, so only their pins are kept (flow/swap.tcl)
  set end_pins [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $eco_setup_target -sort_by_slack] {$path_end pin}]
  foreach end_pin $end_pins {
    set inst [$end_pin instance]
    if {$inst eq "NULL" || ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $end_pin]]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    puts $handle [join [list [$net getName] [get_full_name $end_pin] [format %.1f [get_property $end_pin slack_max]]] "\t"]
    dict set listed [$net getName] 1
    incr count
  }
  say "Setup misses at block inputs on two-pin nets: $count"

  # Slew over the limit at the load of a two-pin net
  # Run 032's two slew misses were slice 0's outputs, 187 um to a buffer south of slice 1.
  set slews 0
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin_name slack]} continue
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "input"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[dict exists $listed [$net getName]]} continue
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    puts $handle [join [list [$net getName] [get_full_name $pin] "slew $slack"] "\t"]
    dict set listed [$net getName] 1
    incr slews
  }
  close $handle
  say "Slew misses at loads of two-pin nets: $slews"
}

if {$step eq "insert"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set changed [dict create]
  proc note_net {name} {
    global changed
    dict set changed $name 1
  }

  # Repeaters half-way along the long nets
  set repeaters 0
  if {[file exists $places_file]} {
    set handle [open $places_file]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {$line eq ""} continue
      lassign [split $line "\t"] net_name load_pin x y
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "Net $net_name of $places_file is not in $stage_in.odb"
      }
      set name eco_repeater_$repeaters
      insert_buffer -buffer_cell $eco_repeater_cell -net [get_nets $net_name] -load_pins [get_pins $load_pin] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # The insertion may number the names it was given, so the new net is read from the load
      note_net $net_name
      note_net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $load_pin]]] getName]
      incr repeaters
    }
    close $handle
  }
  say "Repeaters inserted: $repeaters"

  # Delay buffers at each hold miss's endpoint, one a round, while its setup slack allows
  # Only endpoints whose setup slack at this corner is well above the guard take a buffer; the
  # slow corner is read again after the route.
  set buffers 0
  for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set end_pins [lmap path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $eco_hold_target -sort_by_slack] {$path_end pin}]
    set progress 0
    foreach end_pin $end_pins {
      if {[get_property $end_pin slack_min] >= $eco_hold_target} continue
      if {[get_property $end_pin slack_max] < $eco_hold_setup_guard} continue
      set pin_name [get_full_name $end_pin]
      set net [sta::sta_to_db_net [get_nets -of_objects $end_pin]]
      set box [[sta::sta_to_db_pin $end_pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set name eco_hold_$buffers
      insert_buffer -buffer_cell $eco_hold_cell -net [get_nets [$net getName]] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      note_net [$net getName]
      note_net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]] getName]
      incr buffers
      incr progress
    }
    if {!$progress} break
  }
  say "Hold buffers inserted: $buffers"

  # Legalize the new cells alone, every routed cell locked where it stands
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  # The default search window (DPL-0036 in run 032) found no site for 11 of 287 buffers beside
  # slice 0's payload pins, so the window is widened; a longer wire only adds to the hold delay.
  detailed_placement -max_displacement $eco_legalize_displacement
  check_placement
  global_connect
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set handle [open $nets_file w]
  puts $handle [join [dict keys $changed] "\n"]
  close $handle
  say "Nets to route again: [dict size $changed]"
  say [figures "After insert, before the route"]
  write_db $out_dir/$stage.odb
}

if {$step eq "route"} {
  set block [ord::get_db_block]
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set handle [open $nets_file]
  set eco_nets [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO net $name is not in $stage_in.odb"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Skip the route when nothing changed, since the router passes over the whole die
  if {[llength $eco_nets] == 0} {
    say "ECO route: no net changed, the routed database is kept"
  } else {
    # A plain global route routes only the nets without wires (flow/eco_route.tcl)
    global_route -congestion_report_file $out_dir/${stage}_congestion.rpt
    foreach name $eco_nets {
      if {[llength [[$block findNet $name] getGuides]] == 0} {
        error "ECO net $name has no route guides"
      }
    }
    source flow/route_retry.tcl
    route_retrying $out_dir/${stage}_drc.rpt
    set handle [open $out_dir/${stage}_drc.rpt]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    say "ECO route: $violations violations, [llength $eco_nets] nets routed again"
    if {$violations} {
      error "The ECO route left $violations violations"
    }
  }
  write_db $out_dir/$stage.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$stage.spef
  read_spef -corner $corner $out_dir/$stage.spef
  say [figures "After the route"]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $out_dir/${stage}_setup.rpt
}
close $summary
