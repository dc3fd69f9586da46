# Fill and final database

set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "12_repair"}]
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill every free site, the gaps that legalization kept beside cells too
set_placement_padding -global -left 0 -right 0
filler_placement $fill_cells
check_placement
global_connect

# Rename nets that share an instance's name
# A netlist reader takes such a net for a second object of the same name and stops.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets that had an instance's name"

# Write the database and DEF before extraction, which drops the router's patches
write_db $out_dir/13_final.odb
write_def $out_dir/13_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/13_final.v

# Note the files that the stream reads
set handle [open $out_dir/13_final.lefs w]
puts $handle $tech_lef
foreach lef $stdcell_lefs {
  puts $handle $lef
}
foreach macro $macros {
  puts $handle [macro_lef $macro]
}
foreach hardened $hardened_blocks {
  puts $handle [file normalize $block_dir/$hardened/$hardened.lef]
}
close $handle

# Extract, and read the parasitics back into each corner, since extraction annotates only the first
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/13_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/13_final.spef
}

# Leave the fill out of the stage report's cell counts
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
  }
}

set stage 13_final
source flow/report.tcl
source flow/clock_report.tcl
