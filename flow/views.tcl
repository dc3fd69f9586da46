# Abstract and timing views of the placed slice

set corner $::env(CORNER)
set corners [list $corner]
set stage_in 5_place
source flow/load.tcl
read_sdc constraints/$::env(LEVEL)_func.sdc
estimate_parasitics -placement

# Leave the clock port's driver out of the views, since it would count into every arc
set_input_transition 0 [get_ports clk_core]

# Write one corner's timing, so that no other corner's clock-to-output leaks into it
set lib_file $out_dir/$::env(LEVEL)_$corner.lib
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $lib_file

# Write the clock tree delay as 0, because the placed slice has no tree yet
# The unbuffered clock net reads 2 to 3 ns, which would shift every boundary path of the
# top, whose clock is still ideal at placement too.
set handle [open $lib_file]
set text [read $handle]
close $handle
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
if {[regsub -all $pattern $text {\10\20} text] != 2} {
  error "Expected two clock tree paths in $lib_file"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(LEVEL).lef
}
