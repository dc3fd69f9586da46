# Flat netlist for the scan flush

yosys -import
source flow/platform.tcl

# Model each cell from its Liberty function, the SRAMs as black boxes
foreach lib [stdcell_libs SS] {
  read_liberty -ignore_miss_func $lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_2048x39} {
  read_liberty -lib [macro_lib $macro]
}

# Keep the clock gates as black boxes
# read_liberty skips it because its Liberty gives the latch no function, so the bench
# compiles the gate's model beside the flat netlist.
read_verilog -lib tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx4_ASAP7_75t_SL.v

# Read the level and the hardened blocks that it places
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "rxe_slice"}]
read_verilog $::env(NETLIST)
set blocks {}
if {[info exists ::env(BLOCK_NETLISTS)]} {
  foreach netlist $::env(BLOCK_NETLISTS) {
    set file [open $netlist]
    foreach {line name} [regexp -all -inline -line -- {^module\s+(\S+)\s*\(} [read $file]] {
      lappend blocks $name
    }
    close $file
    read_verilog $netlist
  }
}
hierarchy -check -top $top

# Flatten each level on its own, so that a block placed four times is compiled once
foreach block $blocks {
  setattr -mod -set keep_hierarchy 1 $block
}
flatten

# Fold the cells' expanded functions and drop the nets between them
# A flat netlist of the top with its slices otherwise takes Verilator about ten minutes.
# No flop that reaches an output is removed, and the shell script counts them again.
opt_expr
opt_clean -purge
tee -q -o [file rootname $::env(FLAT)]_stat.txt stat -top $top
write_verilog -noattr $::env(FLAT)
