# LEF list of the stream

# Note the files that the GDS stage reads beside the DEF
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
