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
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(LEVEL).lef
  puts "Wrote $views_dir/$::env(LEVEL).lef"
}
