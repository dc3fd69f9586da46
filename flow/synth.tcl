# Synthesis

yosys -import
package require json

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/settings/$level.tcl

set design_file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]

# Read cells and macros as black boxes
foreach lib [stdcell_libs SS] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro [concat $macros $block_macros] {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
}

# Elaborate the RTL
set slang_args [list --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $top]
foreach block $hardened_blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flops
# Yosys otherwise widens arrays such as entry_finish into 32-bit words named entry_finish[0] and
# entry_finish[1], and the RTL compare then pairs entry 1 by name with the word that holds entries 4 to 7.
# Tcl's own proc shadows the Yosys pass here, hence the yosys prefix.
yosys proc
memory -nowiden

# Run the coarse steps before the hierarchy is chosen
synth -top $top -run :fine

# Keep the named units as modules so that their cells carry the unit's name
foreach module [yosys tee -q -s result.string select -list-mod *] {
  set base [lindex [split $module {$}] 0]
  if {$base in $synth_keep_modules} {
    setattr -mod -set keep_hierarchy 1 $module
    puts "Keeping $module"
  }
}
synth -top $top -flatten -run coarse:fine -noabc
synth -top $top -run fine: -noabc

# Name registers after the signals that they hold
chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# Gate the clocks of enabled flops, where the level asks for it
# The test pin is tied low here and joined to the scan enable in the database. The clock and reset unit
# keeps plain flops, so that its synchronizers stay as the crossing check expects them.
if {[info exists clock_gate_cell]} {
  clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops rxe_clkrst* %n
}

# Map flops, then logic across all flavours
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib [stdcell_libs SS] {
  lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps

# Clean up for the back end
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $out_dir/synth_check.txt check
tee -o $out_dir/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
