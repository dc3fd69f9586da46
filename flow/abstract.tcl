# Hardened views of the slice

set corner $::env(CORNER)
set corners [list $corner]
set stage_in 13_final
source flow/load.tcl
read_spef $out_dir/13_final.spef
set views_dir $out_dir/hardened

# Read the functional constraints without their driving cells
# write_timing_model would count the clock port's driver into every arc, and the top would
# then read hold at the slice's pins better than it is.
set handle [open constraints/$::env(LEVEL)_func.sdc]
set text [read $handle]
close $handle
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
  error "Expected one set_driving_cell in the functional constraints"
}

# Leave the scan enable and test mode free, so that the views carry the shift arcs too
# Sign-off and the top read one view a corner in both modes, and a view written with the scan
# enable held low has no arc at the scan input, so the top's shift mode could not time it.
if {[regsub -all -line {^set_case_analysis 0 \[get_ports (scan_en|test_mode)\]$} $text {} text] != 2} {
  error "Expected the scan enable and test mode held low in the functional constraints"
}
set sdc_file $out_dir/15_views_$corner.sdc
set handle [open $sdc_file w]
puts -nonewline $handle $text
close $handle
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write this corner's timing, alone in the session so that no other corner leaks into it
# The writer gives each input check one value, at the input slew of the session, and leaves out
# the derates. Run 030's flat top read 76.5 ps less setup slack than the view at slice 3's
# payload valid, which the top drove at 254 ps against the view's 0 ps (65 ps) and whose 5%
# derates the view lacked (21 ps). So the model is written once for each slew of a table, and
# each input's setup and hold values then take the slack that the derates cost at that slew.
file mkdir $views_dir
set view_file $views_dir/$::env(LEVEL)_$corner.lib
set data_inputs [all_inputs -no_clocks]
set_input_transition $view_clock_slew [get_ports clk_core]
set derated [dict create]
foreach slew $view_input_slews {
  set_input_transition $slew $data_inputs
  write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $view_file.$slew
  foreach port $data_inputs {
    dict set derated $slew [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
}

# Measure what the derates cost at each input and slew
unset_timing_derate
set derate_cost [dict create]
foreach slew $view_input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    lassign [dict get $derated $slew $name] setup hold
    set costs {}
    # An input with no check reads an infinite slack, which costs nothing
    foreach plain [list [get_property $port slack_max] [get_property $port slack_min]] with [list $setup $hold] {
      set timed [expr {[string is double -strict $plain] && [string is double -strict $with]}]
      if {$timed} {
        set timed [expr {abs($plain) < 1e6 && abs($with) < 1e6}]
      }
      lappend costs [expr {$timed ? $plain - $with : 0.0}]
    }
    dict set derate_cost $slew $name $costs
  }
}

# Join the models into one view whose input checks are tables over the input slew
set models {}
foreach slew $view_input_slews {
  set handle [open $view_file.$slew]
  lappend models [split [read $handle] "\n"]
  close $handle
  file delete $view_file.$slew
}
set slew_index [join $view_input_slews ", "]
set lines {}
set pin ""
set check ""
set kind ""
set worst_cost 0.0
foreach line [lindex $models 0] number [lsearch -all -glob [lindex $models 0] *] {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend lines "  lu_table_template(input_slew) \{" "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"$slew_index\");" "  \}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent kind]} {
    set line "$indent${kind}_constraint(input_slew) \{"
  } elseif {$check ne "" && $kind ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
    set values {}
    foreach slew $view_input_slews model $models {
      if {![regexp {values\("([^"]+)"\)} [lindex $model $number] -> value] || [lindex $model [expr {$number - 1}]] ne [lindex $models 0 [expr {$number - 1}]]} {
        error "The models at the slews of the table differ in shape at line $number"
      }
      set cost [lindex [dict get $derate_cost $slew $pin] [expr {$check eq "setup" ? 0 : 1}]]
      set worst_cost [expr {max($worst_cost, $cost)}]
      lappend values [format %.5f [expr {$value + $cost}]]
    }
    lappend lines "${indent}index_1(\"$slew_index\");"
    set line "${indent}values(\"[join $values {, }]\");"
    set kind ""
  }
  lappend lines $line
}
set handle [open $view_file w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "Wrote $view_file, input checks over slews of $slew_index ps, derates adding up to [format %.1f $worst_cost] ps"

if {$corner eq "ss"} {
  set lef_file $views_dir/$::env(LEVEL).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Fit the obstructions to the outline and to the level's own layers
  # The writer covers the bounding box on every layer up to Pad, which would close the top's
  # notch to the engine beside it and the layers above M7 to the chip's grid.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size] - 1} {incr index} {
    set point [$points get $index]
    lappend outline [format %.3f [expr {double([$point getX]) / $dbu}]] [format %.3f [expr {double([$point getY]) / $dbu}]]
  }
  set die [$block getDieArea]
  set box [format "RECT  0 0 %s %s ;" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
      set skip [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
      if {$skip} {
        lappend dropped $name
      }
    } elseif {$in_obs && [string trim $line] eq $box && [llength $outline] > 8} {
      set line "     POLYGON  $outline ;"
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "Wrote $lef_file, obstructions on the outline, none on [join $dropped {, }]"
}
