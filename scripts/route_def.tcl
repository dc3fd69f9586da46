# DEF of the routed top for its picture

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DB)

# Name the files as the GDS stage reads them
write_def $out_dir/13_final.def
set block_dir $::env(BLOCK_DIR)
source flow/stream_lefs.tcl
