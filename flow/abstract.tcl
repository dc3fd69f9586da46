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
file mkdir $views_dir
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $views_dir/$::env(LEVEL)_$corner.lib
puts "Wrote $views_dir/$::env(LEVEL)_$corner.lib"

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
