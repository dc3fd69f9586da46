# Clock tree

set stage_in 8_stitch
source flow/load.tcl
read_sdc constraints/$::env(LEVEL)_func.sdc
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]

# Estimate clock wires on the layer that carries them
# The platform's clock estimate is 51 ohm/um, the trunk layer has 19.
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the clock net
# The tree builder would give them a macro tree of their own, clocked well ahead of the flops.
# They join the register tree's nearest leaf once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
puts "Took [llength $sram_clocks] SRAM clock pins off the tree"

# Split the gates of port registers, at the top
if {[info exists gate_clone_flops]} {
  source flow/gate_clones.tcl
}

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
repair_clock_nets

# Drive the registers' part of each unchained gate's net from a buffer behind the gate
# The builder splits a gated net into its gates and its registers and can drive the registers'
# part from a clone of the gate (clone_1_u_clkrst/u_cfg_gate.u_icg at the top of 1cd47ab), which
# the SDC then takes as a second source of clk_cfg with no path from clk_core.
foreach gate_name $clock_unchain_gates {
  set gate [$block findInst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]
  foreach inst [$block getInsts] {
    if {![string match clone_*$gate_name [$inst getName]]} continue
    set clone_net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] \
      clkbuf_regs_[llength [$block getInsts]]]
    odb::dbInst_destroy $inst
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $clone_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Drove [$clone_net getName] from a buffer behind $gate_name in place of its clone"
  }
}

# Drive the flops of each gate clone straight from the clone
# The builder still put a buffer level and dummy loads behind each clone, and clocked the clone
# about 70 ps ahead of the mean to make up for them, which took that much from its enable. A
# clone alone drives its 16 to 20 flops within a few microns, and the late gates step can then
# clock it later.
if {[info exists clone_gates]} {
  set removed 0
  foreach clone $clone_gates {
    set output_net [[$clone findITerm GCLK] getNet]
    set sinks {}
    set buffers {}
    set pending [list $output_net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match clkload* [$inst getName]]} {
          lappend buffers $inst
        } elseif {[$master findMTerm Y] ne "NULL" && [string match *BUF* [$master getName]]} {
          lappend buffers $inst
          lappend pending [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    foreach iterm $sinks {
      if {[$iterm getNet] ne $output_net} {
        $iterm disconnect
        $iterm connect $output_net
      }
    }
    foreach inst $buffers {
      set output [$inst findITerm Y]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "Took $removed buffers and dummy loads from behind [llength $clone_gates] gate clones"
}

# Take out the delay buffers that the builder strings around the gates the settings name
# It balances such a gate as a macro of no insertion delay, and at the top it put about 470 ps
# ahead of the divider's gate and 90 ps behind it, so the clk_cfg flops came 600 ps late.
foreach gate_name $clock_unchain_gates {
  set gate [$block findInst $gate_name]
  set removed 0

  # Ahead of the gate, with every other load of each delay buffer
  # A delay buffer can drive other gates too (a context gate at the top), which would otherwise
  # be left without a clock.
  set clock_pin [$gate findITerm CLK]
  while {1} {
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *delaybuf_* [[$driver getInst] getName]]} break
    set upstream [[[$driver getInst] findITerm A] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne [$driver getInst]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy [$driver getInst]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $upstream
    }
    odb::dbNet_destroy $net
    incr removed
  }

  # Behind the gate, while a delay buffer is the output's only load
  set output_net [[$gate findITerm GCLK] getNet]
  while {1} {
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1} break
    set buffer [[lindex $sinks 0] getInst]
    if {![string match *delaybuf_* [$buffer getName]]} break
    set downstream [[$buffer findITerm Y] getNet]
    set moved {}
    foreach iterm [$downstream getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend moved $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output_net
    }
    odb::dbNet_destroy $downstream
    incr removed
  }
  puts "Took $removed delay buffers from around $gate_name"
}

# Hang each SRAM on the register tree, one level above the nearest leaf
# The SRAM's clock pin loads like some 40 flops, so it gets a buffer of its own beside the pin,
# driven by the net that drives the nearest leaf buffer. Its clock then arrives with the flops'.
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]

# Find the leaf buffers of the ungated tree, those that drive flop clock pins
# The builder's names tell leaves apart only when it clusters the sinks. A leaf behind a clock
# gate would stop the SRAM's clock with the gate's enable.
set clock_port_net [[$block findBTerm clk_core] getNet]
proc ungated {inst port_net} {
  set net [[$inst findITerm A] getNet]
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {![ungated $inst $clock_port_net]} continue
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[string match {*DF*} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}

foreach iterm $sram_clocks {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $leaves {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  set name [string map {/ _ . _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clocked [[$iterm getInst] getName] by [$buffer getName] from [$parent_net getName]"
}

# Drive each hardened block's clock pin from a buffer beside it, at the top
# The builder drove a slice's clock pin over a long leaf wire, 209 ps of slew at SS.
if {[info exists block_clock_buffer]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hardened_blocks} continue
    set iterm [$inst findITerm clk_core]
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $block_clock_buffer -load_pins [get_pins [$inst getName]/clk_core] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clkbuf_[$inst getName]
    [$iterm getNet] setSigType CLOCK
    puts "Clocked [$inst getName] by a buffer beside its pin"
  }
}

# Move leaf buffers that stand far from their flops beside them
# Where a gated tree's branch points fell on an SRAM, the builder's buffers were moved to the
# SRAM's edge, and a leaf there drove 20 flops 80 um away (256 ps of slew at SS). A leaf goes
# to the flop nearest its flops' centroid, with its dummy loads, so that it lands on a row and
# its parent drives the long wire alone.
if {[info exists clock_leaf_distance]} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm Y] eq "NULL" || ![string match BUF* [$master getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]]} {
        lappend dummies $sink
        continue
      }
      if {[[$sink getMaster] isBlock] || [[$sink getMaster] findMTerm Y] ne "NULL"} {
        set sinks {}
        break
      }
      lappend sinks $sink
    }
    if {[llength $sinks] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    lassign [$inst getLocation] x y
    if {hypot($x - $centre_x, $y - $centre_y) < [ord::microns_to_dbu $clock_leaf_distance]} continue
    set nearest ""
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {hypot($sink_x - $centre_x, $sink_y - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $sink
        set nearest_distance $distance
      }
    }
    foreach cell [concat $inst $dummies] {
      $cell setLocation {*}[$nearest getLocation]
    }
    incr moved
  }
  puts "Moved $moved leaf clock buffers beside their flops"
}

# Split leaf nets whose loads spread wider than the settings allow
if {[info exists clock_leaf_span]} {
  source flow/clock_split.tcl
}

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port delays now count from the register nearest the mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Free the scan enable and test mode, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Bring the divided clock's registers within the skew budget of the core clock's
if {[info exists divided_clock_gate]} {
  source flow/clock_balance.tcl
}
report_clock_skew -setup -digits 1
puts "Tree built: WNS [format %.1f [sta::worst_slack -max -corner ss]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Repair slew and capacitance, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization

# Clock the gates whose enables still miss later, at a level that allows it
if {[info exists gate_delay_buffers]} {
  source flow/late_gates.tcl
}
if {[info exists flop_delay_buffers]} {
  source flow/late_flops.tcl
}

repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization

# Legalize
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

set stage 9_cts
source flow/report.tcl
source flow/clock_report.tcl
write_db $out_dir/9_cts.odb
