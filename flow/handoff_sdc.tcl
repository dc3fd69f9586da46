# Constraints of one mode for integration

set corner ss
set corners [list $corner]
set stage_in 13_final
source flow/load.tcl
read_spef $out_dir/13_final.spef

# Read the mode's constraints on the routed tree
# The port delays count from a register near the mean clock arrival, which a procedure of the
# sign-off tools finds. The written file names that register instead, so that it reads without them.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
set_propagated_clock [all_clocks]

# Write them back with every object resolved
set sdc_file $out_dir/hardened/$::env(LEVEL)_$::env(MODE).sdc
file mkdir [file dirname $sdc_file]
write_sdc -no_timestamp $sdc_file
puts "Wrote $sdc_file"
