# Stage report

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]

# Measure the core polygon, which is an L at the top
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
set twice_area 0.0
for {set index 0} {$index < $count} {incr index} {
  set here [$points get $index]
  set next [$points get [expr {($index + 1) % $count}]]
  set twice_area [expr {$twice_area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
}
set core_area [expr {abs($twice_area) / 2 / $dbu / $dbu}]

# Count placed cells and their area, taps and fill aside
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set block_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] in $hardened_blocks} {
      set block_area [expr {$block_area + $area}]
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set own_utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area - $block_area) / ($core_area - $block_area)}]

# Time at the slow corner
set wns [sta::worst_slack -max -corner ss]
set tns [sta::total_negative_slack -max -corner ss]
set hold [sta::worst_slack -min]
set die [$block getDieArea]

report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out_dir/${stage}_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${stage}_electrical.rpt
# List the worst endpoints with their depth in logic cells and in buffers and inverters
set paths [open $out_dir/${stage}_paths.txt w]
puts $paths "slack (ps)  logic  buffers  startpoint -> endpoint"
set path_ends [find_timing_paths -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
foreach path_end [lrange $path_ends 0 19] {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set logic 0
  set buffers 0
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {[get_property $pin direction] ne "output" || $inst eq "NULL" || $pin eq $start} continue
    if {[regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
      incr buffers
    } else {
      incr logic
    }
  }
  puts $paths [format "%10.1f  %5d  %7d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $logic $buffers \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $paths

set handle [open $out_dir/${stage}_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $handle]]
close $handle

set summary [open $out_dir/$stage.txt w]
foreach handle [list stdout $summary] {
  puts $handle [format "Die %.2f x %.2f um, core utilization %.1f%% (%.1f%% outside hardened blocks)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $utilization $own_utilization]
  puts $handle [format "Cells %d (SLVT %.1f%%), cell area %.0f um2" $cells [expr {100.0 * $slvt / $cells}] $cell_area]
  puts $handle [format "Slow corner: WNS %.1f ps, TNS %.1f ps; worst hold %.1f ps" $wns $tns $hold]
  puts $handle "Slew, capacitance and fanout violations: $electrical"
}
close $summary
