# Final database, netlist and parasitics

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $out_dir/13_final.odb
write_def $out_dir/13_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/13_final.v

source flow/stream_lefs.tcl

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
