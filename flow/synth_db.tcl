# Synthesized netlist into the database

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out_dir $::env(OUT_DIR)
set block_dir $::env(BLOCK_DIR)

# Read the technology, cells and macros
read_lef $tech_lef
foreach lef $stdcell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef [macro_lef $macro]
}
foreach block $hardened_blocks {
  read_lef $block_dir/$block/$block.lef
}

# Link the netlist, flattened with hierarchical names
# Masters without Liberty are expected here, since timing views are read by later stages.
suppress_message ORD 2011
read_verilog $out_dir/1_synth.v
link_design $::env(TOP)

# Count cells by kind
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
set slvt 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match DFF* [$master getName]]} {
    incr flops
  }
}
puts [format "Synthesized cells %d (flops %d, SLVT %.1f%%), cell area %.0f um2" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area]

write_db $out_dir/1_synth.odb
