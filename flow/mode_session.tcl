# Session on the built tree at one corner of one mode

set stage_in $::env(STAGE_IN)
set stage $::env(STAGE)
source flow/gate_arcs.tcl
source flow/load.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/$::env(LEVEL)_$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner [lindex $corners 0]

# Report the figures of this corner and mode
proc figures {when} {
  global mode corner
  return [format "%s, %s %s: hold %.1f ps, hold TNS %.1f ps, WNS %.1f ps, TNS %.1f ps" $when $mode $corner \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
}
