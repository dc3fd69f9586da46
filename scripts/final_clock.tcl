# Clock arrival on a final database

set corners [list $::env(CORNER)]
set stage_in $::env(STAGE)
source flow/load.tcl

# Read the extracted parasitics, or estimate them where there are none
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "Parasitics read from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Measure every register's clock arrival, midway between early and late
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set reached {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set reached [get_full_name $pin] 1
  }
}

# List registers that no clock reaches, the macros aside
set macros [::clock_arrival::macros]
set unclocked {}
set registers 0
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  incr registers
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "Registers $registers, reached by a clock [dict size $reached]"
foreach pin [lrange $unclocked 0 9] {
  puts "Unclocked register $pin"
}

# Find the registers on port paths, the scan enable and test mode aside
set port_registers {}
set inputs [get_ports -quiet [all_inputs -no_clocks] -filter "name != scan_en && name != test_mode"]
set cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]
set cells [concat $cells [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
foreach cell $cells {
  dict set port_registers [get_full_name $cell] 1
}

# Compare each clock's port registers with its mean arrival
set corner $::env(CORNER)
dict for {clock pins} $latencies {
  set times {}
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin corners} $pins {
    lappend times [dict get $corners $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} continue
    incr count
    set offset [expr {[dict get $corners $corner] - $mean}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "Insertion %s %s: %d registers, %.1f to %.1f ps, mean %.1f ps" $clock $corner [llength $times] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] \
    [sta::time_sta_ui $mean]]
  puts [format "Port registers %s %s: %d, worst %+.1f ps from the mean at %s" $clock $corner $count \
    [sta::time_sta_ui $worst] $worst_pin]
}
