# Repair after the top's detailed route by threshold swaps alone, at one corner of one mode

# The router has no incremental mode (flow/grt_repair.tcl), so the routed top takes no new cells
# and moves none. What is left is repaired by swapping a cell for the same cell of another
# threshold flavour: the kit draws the three flavours of a cell with the same outline and pins,
# and only the threshold implant differs, so every wire still meets its pins and the router's
# extraction stays valid.
#   - slew, at the slow corner of the functional mode: the driver takes a faster flavour;
#   - hold, at each corner and mode: cells of the path, its launching flop included, take a
#     slower flavour, while the worst setup slack through them at the slow corner, read in the
#     first session, keeps a guard that grows with the delay that the swap adds.
# Clock-tree cells, clock gates, spares and the hardened slices keep their cells, and flops
# change only for hold.

source flow/mode_session.tcl
read_spef -corner $corner $out_dir/11_route.spef
set db [ord::get_db]
set swaps_file $out_dir/12_swaps.tsv
set setup_file $out_dir/12_setup_ss.tsv


# Flavours from slowest to fastest, and the cell of another flavour with the same footprint
set flavours {R L SL}
proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}
proc other_flavour {inst step {flop 0}} {
  global flavours db dont_use_cells
  set parts [flavour_of [[$inst getMaster] getName]]
  if {$parts eq ""} { return "" }
  lassign $parts base flavour
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return "" }
  set name ${base}_ASAP7_75t_[lindex $flavours $index]
  # Scan flops are kept from synthesis alone, so a flop's swap skips the list
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name] && !($flop && [regexp {^(SDF|DFF)} $name])} { return "" }
  }
  set master [$db findMaster $name]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} { return "" }
  return $name
}

# Cells that no swap may touch: the clock network, flops, spares and blocks
# A hold miss between two flops with only fast gates between can be mended only at its launching
# flop (run 030: u_regs/counter_parked[15], -2.0 ps at FF behind two RVT gates), so flops may take
# a slower flavour for hold, guarded by the setup slack at their data inputs and outputs.
set fixed [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare* [$inst getName]]} {
    dict set fixed [$inst getName] 1
    continue
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    dict set fixed [$inst getName] 1
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      dict set flops [$inst getName] 1
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set fixed [$inst getName] 1
      break
    }
  }
}

# Swaps of earlier sessions, which the other kind of repair leaves alone
set swapped [dict create]
if {[file exists $swaps_file] && $stage_in ne "11_route"} {
  set handle [open $swaps_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] kind name from to
    if {$kind eq "undo"} {
      dict unset swapped $name
    } else {
      dict set swapped $name $kind
    }
  }
  close $handle
}
set log [open $swaps_file [expr {$stage_in eq "11_route" ? "w" : "a"}]]
proc swap {kind inst name} {
  global log swapped
  set from [[$inst getMaster] getName]
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$name]
  dict set swapped [$inst getName] $kind
  puts $log [join [list $kind [$inst getName] $from $name] "\t"]
}

set before_line [figures "Before swaps"]
puts $before_line
set count 0

if {$mode eq "func" && $corner in {ss ff}} {
  # Slew: a faster flavour for each driver over the limit, as long as it lowers the slew
  # The fast corner is read too, since the fast views' larger input capacitances give some long
  # nets more slew at their loads than the slow ones (run 030: a 108-load net in u_regs).
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)} $line -> pin_name slack]} continue
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      # Instances go by their database names, which escape the brackets that STA's names show
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] [list $inst $driver]
    }
  }
  dict for {name driver} $drivers {
    if {[dict exists $fixed $name]} continue
    lassign $driver inst driver_pin
    set slew [get_property $driver_pin slew_max]
    while {[set faster [other_flavour $inst 1]] ne ""} {
      swap slew $inst $faster
      incr count
      set now [get_property $driver_pin slew_max]
      if {$now >= $slew} {
        break
      }
      set slew $now
    }
  }
}
if {$mode eq "func" && $corner eq "ss"} {
  # Setup slack through each cell's outputs, for the hold sessions' guard
  set worst [dict create]
  foreach pin [get_pins -hierarchical -filter "direction==output"] {
    set instance [$pin instance]
    if {$instance eq "NULL"} continue
    set inst [sta::sta_to_db_inst $instance]
    if {$inst eq "NULL"} continue
    if {[dict exists $fixed [$inst getName]] && ![dict exists $flops [$inst getName]]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    set name [$inst getName]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  # Flops take the worse of their outputs' and data inputs' slack
  foreach pin [all_registers -data_pins] {
    if {![regexp {/D$} [get_full_name $pin]]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![dict exists $flops [$inst getName]]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} continue
    set name [$inst getName]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set handle [open $setup_file w]
  dict for {name slack} $worst {
    puts $handle "$name\t$slack"
  }
  close $handle
}
if {[dict exists $route_hold_targets $mode:$corner]} {
  # Hold: slower flavours along each failing path, worst endpoint first
  set setup [dict create]
  set handle [open $setup_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] name slack
    dict set setup $name $slack
  }
  close $handle
  set target [dict get $route_hold_targets $mode:$corner]
  set guard $route_swap_setup_guard
  # Path objects do not outlive a swap, so each endpoint's path is found afresh and only its pins,
  # which do, are kept.
  for {set round 0} {$round < 4} {incr round} {
    set end_pins [lmap path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack] {$path_end pin}]
    if {![llength $end_pins]} break
    set progress 0
    foreach end_pin $end_pins {
      if {[get_property $end_pin slack_min] >= $target} continue
      set path_end [find_timing_paths -path_delay min -to $end_pin]
      if {$path_end eq ""} continue
      # Try the gates before the launching flop, whose swap slows every path it starts
      set outputs {}
      set flop_outputs {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
        if {[dict exists $flops [[sta::sta_to_db_inst [$pin instance]] getName]]} {
          lappend flop_outputs $pin
        } else {
          lappend outputs $pin
        }
      }
      lappend outputs {*}$flop_outputs
      foreach pin $outputs {
        if {[get_property $end_pin slack_min] >= $target} break
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set flop [dict exists $flops $name]
        if {([dict exists $fixed $name] && !$flop) || ![dict exists $setup $name]} continue
        if {[dict exists $swapped $name] && [dict get $swapped $name] ne "hold"} continue
        set slower [other_flavour $inst -1 $flop]
        if {$slower eq ""} continue
        # The hold slack through the cell's output grows by about the delay that the swap adds
        set hold_before [get_property $pin slack_min]
        set from [[$inst getMaster] getName]
        swap hold $inst $slower
        set gained [expr {[get_property $pin slack_min] - $hold_before}]
        # A swap that adds d ps at this corner adds at most 3 d at the slow corner
        if {$gained <= 0 || [dict get $setup $name] - 3 * $gained < $guard} {
          replace_cell [get_cells $name] [get_lib_cells */$from]
          puts $log [join [list undo $name $slower $from] "\t"]
          dict unset swapped $name
          continue
        }
        dict set setup $name [expr {[dict get $setup $name] - 3 * $gained}]
        incr count
        incr progress
      }
    }
    if {!$progress} break
  }
}
close $log

# Read the extraction again before the figures, so that every delay is computed afresh
# In run 028's trial on run 027's route, the session read the fast corner's WNS as -438.3 ps after
# 26 swaps, where the same swaps made again on a fresh session gave +177.0 ps, the figure before.
read_spef -corner $corner $out_dir/11_route.spef
set after_line [format "%s, %d swaps" [figures "After swaps"] $count]
puts $after_line
set summary [open $out_dir/$stage.txt w]
puts $summary $before_line
puts $summary $after_line
close $summary
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.rpt
write_db $out_dir/$stage.odb
