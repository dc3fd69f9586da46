# Flat timing across the hierarchy

set flow_dir [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "build/flow"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rxe_top"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "13_final"}]
set block_stage [expr {[info exists ::env(BLOCK_STAGE)] ? $::env(BLOCK_STAGE) : "13_final"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$level $mode $corner"
set problems {}

puts "Flat timing of $level, mode $mode, corner $corner"

# Read the level's settings in an interpreter of their own
proc settings_of {name} {
  set settings [interp create]
  $settings eval [list source flow/settings/$name.tcl]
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
read_sdc constraints/${level}_$mode.sdc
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

# Keep the worst paths of a failing side
if {[info exists ::env(OUT)]} {
  file mkdir $::env(OUT)
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $::env(OUT)/${level}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $::env(OUT)/${level}_${mode}_${corner}_hold.rpt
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
