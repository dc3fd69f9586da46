# Split wide leaf clock nets

# Divide the loads of a leaf net into clusters of at most the given span (um), by halving the
# longer side of their bounding box
proc clock_clusters {loads span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= [ord::microns_to_dbu $span] || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 1}]
  return [concat [clock_clusters $low $span] [clock_clusters $high $span]]
}

# Follow a clock net up through the tree's buffers to the net that they start from
proc clock_source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Sort the tree's buffered nets into leaves, which drive registers alone, and trunks, which
# drive registers beside other buffers
set leaf_buffers {}
set trunk_flops {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops {}
  set buffers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} continue
    if {[$master isBlock]} {
      incr others
    } elseif {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    } else {
      incr others
    }
  }
  if {![llength $flops]} continue
  set source [clock_source_net $net]
  if {$buffers == 0 && $others == 0} {
    dict lappend leaf_buffers $source [$driver getInst]
  } elseif {$buffers > 0} {
    dict lappend trunk_flops $source {*}$flops
  }
}

# Move the registers of trunk nets to the nearest leaf of the same tree
# A trunk net is a long wire to the next buffer level, and a register on it had the tree's
# worst clock slew (155.9 ps at SS). The leaf comes from the same source net, so the register
# stays behind the same gate.
set moved_flops 0
dict for {source flops} $trunk_flops {
  if {![dict exists $leaf_buffers $source]} continue
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach buffer [dict get $leaf_buffers $source] {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved_flops
  }
}
puts "Moved $moved_flops registers from trunk clock nets to the nearest leaf"

# Give each cluster of a wide leaf net a buffer at its centre
# A gate's 15 flops strung along the channel under slice 3 were driven by one buffer over
# 61 x 124 um, with 271 ps of clock slew at SS (run 022).
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {[$master isBlock] || [string match BUF* [$master getName]]} {
      set leaf 0
      break
    }
    lappend loads $iterm
  }
  if {!$leaf || [llength $loads] < 2} continue
  set clusters [clock_clusters $loads $clock_leaf_span]
  if {[llength $clusters] < 2} continue
  incr split_nets
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $cluster]
    set pins [lmap iterm $cluster {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    incr split_buffers
    insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name clksplit_$split_buffers
    [[lindex $cluster 0] getNet] setSigType CLOCK
  }
}
puts "Split $split_nets leaf clock nets wider than $clock_leaf_span um with $split_buffers buffers"
