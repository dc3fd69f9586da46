# DEF of the routed top for its picture

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DB)

# Name the files as the GDS stage reads them
write_def $out_dir/13_final.def
set handle [open $out_dir/13_final.lefs w]
puts $handle $tech_lef
foreach lef $stdcell_lefs {
  puts $handle $lef
}
foreach macro $macros {
  puts $handle [macro_lef $macro]
}
foreach hardened $hardened_blocks {
  puts $handle [file normalize $::env(BLOCK_DIR)/$hardened/$hardened.lef]
}
close $handle
