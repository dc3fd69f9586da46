# Placement

set stage_in 4_pdn
source flow/load.tcl
read_sdc constraints/$::env(LEVEL)_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Free the scan enable and test mode, which the functional constraints hold at 0,
# so that repair buffers their nets, which reach every scan flop and clock gate
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports, so that each port drives or loads one cell
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Spread the cells of the units that the settings name
# The completion unit's first-error table, 64 rows of flops behind a 64-to-1 select, packed
# to the global density under the page-frame list, and most of the router's violations lay
# around it (run 020).
if {[info exists place_spread]} {
  foreach {unit sites} $place_spread {
    set_placement_padding -instances [get_cells -hierarchical $unit/*] -left $sites -right $sites
  }
}

# Let the placer see routing congestion on the layers as global route will
set place_options {}
if {[info exists place_layer_adjustments]} {
  foreach {layers adjustment} $place_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  lappend place_options -routability_driven
}

# Place globally, driven by timing
global_placement -timing_driven {*}$place_options -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
puts "Global placement: WNS [format %.1f [sta::worst_slack -max -corner ss]] ps"
write_db $out_dir/5_1_global_place.odb

# Move the buffers of late inputs beside their pins
# The placer left the m_axi_wready buffer 124 um from its pin at the top, so that the port's
# driver saw the whole wire unbuffered. Repair then buffers the fanout from the pin.
set block [ord::get_db_block]
if {[info exists pin_buffer_ports]} {
  set core [$block getCoreArea]
  set buffered_ports {}
  foreach pattern $pin_buffer_ports {
    foreach port [$block getBTerms] {
      if {[string match $pattern [$port getName]]} {
        lappend buffered_ports $port
      }
    }
  }
  foreach port $buffered_ports {
    set port_name [$port getName]
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach iterm [[$port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        error "$port_name has no input buffer"
      }
      [$iterm getInst] setLocation $x $y
      puts "Moved [[$iterm getInst] getName] beside $port_name"
    }
  }
  estimate_parasitics -placement
}

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# Mend the slew and load limits again, since setup repair can leave a net over them
repair_design

# Bring back cells that global placement left inside a placement blockage
# Legalization searches 27 um only, and a cell in the top's notch can lie farther from any row.
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves {}
    if {[$box xMin] > [$die xMin]} { lappend moves [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]] }
    if {[$box xMax] < [$die xMax]} { lappend moves [list [expr {[$box xMax] - $x}] [$box xMax] [$cell yMin]] }
    if {[$box yMin] > [$die yMin]} { lappend moves [list [expr {$y - [$box yMin]}] [$cell xMin] [expr {[$box yMin] - [$cell getDY]}]] }
    if {[$box yMax] < [$die yMax]} { lappend moves [list [expr {[$box yMax] - $y}] [$cell xMin] [$box yMax]] }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    puts "Moved [$inst getName] out of a placement blockage"
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Join the supply pins of the buffers that repair added
global_connect

set stage 5_place
source flow/report.tcl
write_db $out_dir/5_place.odb
