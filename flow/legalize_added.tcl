# Legalize the cells added since the list before was taken
# They go without the gap that other cells keep: after some 4,000 hold buffers at FF, legalization
# found no place for 15 of the shift repair's buffers within its search window (run 023).

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added]} {
  set_placement_padding -instances [lmap inst $added {get_cells [$inst getName]}] -left 0 -right 0
}
detailed_placement
optimize_mirroring
check_placement
global_connect
