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
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $out_dir/$::env(LEVEL)_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$::env(LEVEL).lef
}
