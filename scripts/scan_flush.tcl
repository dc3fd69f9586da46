# Flat netlist for the scan flush

yosys -import
source flow/platform.tcl

# Model each cell from its Liberty function, the SRAMs as black boxes
foreach lib [stdcell_libs SS] {
  read_liberty -ignore_miss_func $lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty -lib [macro_lib $macro]
}

# Flatten the final netlist
read_verilog $::env(NETLIST)
hierarchy -top rxe_slice
flatten
write_verilog -noattr $::env(FLAT)
