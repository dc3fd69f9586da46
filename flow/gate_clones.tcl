# Clock gate clones at the port registers

# Split the gates of port registers into clones beside their flops
# The tree builder clocks a gate as a plain sink and builds a subtree behind it, so a gate of
# 130 or more output registers clocked them about 100 ps after the mean. A clone drives a small
# group directly, and its enable, which at the top comes from an AXI ready input, has the whole
# gate-to-mean margin.
set port_flops {}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set port_flops [$inst getName] 1
  }
}

# Cut a list of flops in two along its longer side until each part is small enough
proc flop_groups {flops limit} {
  if {[llength $flops] <= $limit} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getLocation] $index] - [lindex [$b getLocation] $index]}
  }} $index] $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [flop_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [flop_groups [lrange $sorted $half end] $limit]]
}

set clone_master [[ord::get_db] findMaster $gate_clone_cell]
set clone_gates {}
set cloned_gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] in $clock_unchain_gates} continue
  set output_net [[$gate findITerm GCLK] getNet]
  if {$output_net eq "NULL"} continue

  # Take gates whose flops are mostly port registers
  set flops {}
  set ports 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend flops [$iterm getInst]
    if {[dict exists $port_flops [[$iterm getInst] getName]]} {
      incr ports
    }
  }
  if {[llength $flops] <= $gate_clone_flops || 2 * $ports < [llength $flops]} continue

  # Give each group a gate of its own at its centre
  set groups [flop_groups $flops $gate_clone_flops]
  set base [string map {/ _ \\ {}} [$gate getName]]
  set number 0
  foreach group $groups {
    set x 0
    set y 0
    foreach flop $group {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$number == 0} {
      set clone $gate
      $clone swapMaster $clone_master
      set net $output_net
    } else {
      set clone [odb::dbInst_create $block $clone_master ${base}_clone_$number]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${base}_clone_${number}_clock]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach flop $group {
        foreach iterm [$flop getITerms] {
          if {[$iterm getNet] eq $output_net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clone_gates $clone
    incr number
  }
  incr cloned_gates
  puts "Gate [$gate getName]: [llength $flops] flops, $ports port registers, [llength $groups] gates"
}
puts "Cloned $cloned_gates clock gates into $clones more"
