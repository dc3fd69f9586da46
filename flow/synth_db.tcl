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

# Join the test pins of the inferred clock gates to scan_en
# Joined at the link so that every later stage sees the gates wired, and to scan_en so that captures keep their enables.
if {[info exists clock_gate_cell]} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    set driver [$tie_net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
    set tie_cell [$driver getInst]
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr joined

    # Remove a tie cell that has nothing left to drive
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Clock gates joined to scan_en: $joined"
}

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
