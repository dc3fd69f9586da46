# Fill and final database

set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : "12_repair"}]
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill every free site, the gaps that legalization kept beside cells too
set_placement_padding -global -left 0 -right 0
filler_placement $fill_cells
check_placement
global_connect

# Rename nets that share an instance's name
# A netlist reader takes such a net for a second object of the same name and stops.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets that had an instance's name"

source flow/final_write.tcl
source flow/clock_report.tcl
