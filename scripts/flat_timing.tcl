# Flat timing across the hierarchy

set flow_dir [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "build/flow"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rxe_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "13_final"}]
set block_stage [expr {[info exists ::env(BLOCK_STAGE)] ? $::env(BLOCK_STAGE) : "13_final"}]
set settings_dir [expr {[info exists ::env(SETTINGS_DIR)] ? $::env(SETTINGS_DIR) : "flow/settings"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${level}_$mode.sdc"}]
set label "$level $mode $corner"
set problems {}

puts "Flat timing of $level, mode $mode, corner $corner"

# Read the level's settings in an interpreter of their own
proc settings_of {name} {
  set settings [interp create]
  $settings eval [list source $::settings_dir/$name.tcl]
  set values {}
  foreach variable {hardened_blocks macros} {
    dict set values $variable [expr {[$settings eval [list info exists $variable]] ? [$settings eval [list set $variable]] : {}}]
  }
  interp delete $settings
  return $values
}

set level_settings [settings_of $level]
set blocks [dict get $level_settings hardened_blocks]
set macros [dict get $level_settings macros]
foreach block $blocks {
  lappend macros {*}[dict get [settings_of $block] macros]
}

# Find every netlist and parasitics file before reading any
# A level that has not been routed cannot be timed flat, so a missing file is a failure.
set netlists {}
set parasitics {}
foreach name [concat $blocks [list $level]] {
  set file_stage [expr {$name eq $level ? $stage : $block_stage}]
  set netlist $flow_dir/$name/$file_stage.v
  set spef $flow_dir/$name/$file_stage.spef
  foreach {file kind} [list $netlist netlist $spef parasitics] {
    if {![file isfile $file]} {
      lappend problems "no $kind of $name at $file: $name is not routed, so flat timing cannot run"
    }
  }
  dict set netlists $name $netlist
  dict set parasitics $name $spef
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL flat $label: $problem"
  }
  exit 1
}

# Read the libraries of this corner alone
# The clock gates come from the views that the flow's own timing sessions read, because with the
# kit's views a gate whose SE pin is held at 1 passes no rising clock edge, and the flops behind it
# get no check at all.
source flow/platform.tcl
source flow/gate_arcs.tcl
foreach lib [stdcell_libs [string toupper $corner]] {
  read_liberty $lib
}
foreach macro [lsort -unique $macros] {
  read_liberty [macro_lib $macro]
}

# Link the blocks' netlists under the level, in place of their timing views
dict for {name netlist} $netlists {
  puts "Reading $netlist"
  read_verilog $netlist
}
link_design $level

# Read the parasitics of the level and of each block instance
puts "Reading [dict get $parasitics $level]"
read_spef [dict get $parasitics $level]
foreach block $blocks {
  set instances [get_cells -quiet -filter "ref_name == $block" *]
  if {![llength $instances]} {
    puts "FAIL flat $label: $level holds no instance of $block"
    exit 1
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    puts "Reading [dict get $parasitics $block] for $name"
    read_spef -path $name [dict get $parasitics $block]
  }
}

# Constrain the mode on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Count loaded nets left without parasitics
# Dangling outputs of spare cells and of the tree's dummy loads have no wire, so they are not counted.
with_output_to_variable report {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set drivers 0
foreach line [split $report "\n"] {
  set name [lindex $line 0]
  if {$name eq "" || [lindex $line 0] eq "Found"} continue
  incr drivers
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend unannotated $name
  }
}
puts "Loaded nets without parasitics: [llength $unannotated] of $drivers unannotated drivers"
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
}

# Time setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "Flat %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $label $setup_wns $setup_tns $hold_wns $hold_tns]

# Count register clock pins without a clock, by pin and by check_setup
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
with_output_to_variable clock_report {
  check_setup -verbose -no_clock
}
set stated 0
set listed 0
foreach line [split $clock_report "\n"] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> stated]} continue
  if {[regexp {^  \S+$} $line]} {
    incr listed
    continue
  }
  lappend problems "check_setup line not understood: $line"
}
puts "Register clock pins: [llength $clock_pins], [llength $unclocked] without a clock, check_setup lists $listed unclocked"
if {![llength $clock_pins]} {
  lappend problems "no register clock pins found"
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}
if {$stated != $listed || $listed != [llength $unclocked]} {
  lappend problems "check_setup states $stated and lists $listed unclocked pins, the pins show [llength $unclocked]"
}

# Find the side of each cell pin's timing checks that no path reaches
# A side with infinite slack is looked up once more: an unconstrained path end means that data
# arrives and nothing checks it, and no path end means that an exception or a constant removed it.
proc check_side {pin side} {
  if {[get_property $pin slack_$side] ne "INF"} {
    return checked
  }
  set state none
  foreach end [find_timing_paths -to $pin -unconstrained -path_delay $side] {
    if {[$end is_unconstrained]} {
      set state unchecked
    } else {
      return checked
    }
  }
  return $state
}

# Gather the register data pins and every other cell pin that ends a path
# The timer drops pins held constant from its endpoints, so the registers' own list brings them back.
set check_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set check_pins [get_full_name $pin] $pin
}
# A combinational input whose arcs constants on the other inputs switch off also ends paths, but its cell
# has no check there, so only pins that a setup or hold arc of their cell ends at are kept.
proc checked_ports {cell} {
  global checked_port_cache
  set name [get_name $cell]
  if {![info exists checked_port_cache($name)]} {
    set ports {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] in {setup hold}} {
        lappend ports [[$arc_set to] name]
      }
    }
    set checked_port_cache($name) $ports
  }
  return $checked_port_cache($name)
}
set blocked 0
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $pin lib_pin_name] ni [checked_ports $cell]} {
    incr blocked
    continue
  }
  dict set check_pins [get_full_name $pin] $pin
}

# Sort them by what times each side
set constant 0
set one_sided {}
set unchecked [dict create max {} min {}]
set untimed {}
dict for {name pin} $check_pins {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
    continue
  }
  set states {}
  foreach side {max min} {
    set state [check_side $pin $side]
    if {$state eq "unchecked"} {
      dict lappend unchecked $side $name
    }
    lappend states $state
  }
  if {$states eq {none none}} {
    lappend untimed $name
  } elseif {"none" in $states} {
    lappend one_sided $name
  }
}
set no_setup [dict get $unchecked max]
set no_hold [dict get $unchecked min]
puts [format "Timing check pins: %d, %d constant, %d without a setup check, %d without a hold check,\
  %d reached by no path, %d reached on one side only; %d path ends on inputs without a check left out" \
  [dict size $check_pins] $constant [llength $no_setup] [llength $no_hold] [llength $untimed] [llength $one_sided] \
  $blocked]
if {![dict size $check_pins]} {
  lappend problems "no pin with a timing check found"
}
foreach {pins what} [list $no_setup "without a setup check" $no_hold "without a hold check" \
                       $untimed "reached by no path"] {
  if {[llength $pins]} {
    lappend problems "[llength $pins] register data pins $what, first [lindex $pins 0]"
  }
}

# Keep the worst paths of a failing side
if {[info exists ::env(OUT)]} {
  file mkdir $::env(OUT)
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $::env(OUT)/${level}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $::env(OUT)/${level}_${mode}_${corner}_hold.rpt
  set listing [open $::env(OUT)/${level}_${mode}_${corner}_unchecked.txt w]
  foreach {what pins} [list unclocked $unclocked no_setup $no_setup no_hold $no_hold no_path $untimed \
                         one_side $one_sided] {
    foreach name $pins {
      puts $listing "$what $name"
    }
  }
  close $listing
}

if {$setup_wns < 0} {
  lappend problems [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend problems [format "hold slack %.1f ps" $hold_wns]
}
if {[llength $problems]} {
  puts "FAIL flat $label: [join $problems {, }]"
  exit 1
}
puts "PASS flat $label"
exit 0
