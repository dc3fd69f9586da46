# Extra hold margin behind leaf clock buffers that stand far from their drivers
# A leaf moved beside its flops leaves its parent a long wire, whose delay global route's
# parasitics underestimate: run 027's u_ctx/pending_tag[0] read +6.7 ps at FF on them and
# -24.3 ps routed, behind a leaf 148 um from its driver, and run 028's only hold misses after
# the route sat behind that leaf. The registers clocked from such a leaf, directly or through a
# clock gate, take a larger hold uncertainty for the repair. OpenSTA's uncertainty on a pin
# replaces the clock's, so the pin's value is the constraints' hold uncertainty plus the extra.

if {[info exists grt_far_leaf_distance]} {
  set sdc_path constraints/$::env(LEVEL)_$mode.sdc
  set handle [open $sdc_path]
  set matches [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) } [read $handle]]
  close $handle
  if {[llength $matches] != 2} {
    error "Expected one hold uncertainty in $sdc_path"
  }
  set far_uncertainty [expr {[lindex $matches 1] + $grt_far_leaf_hold}]

  proc far_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc far_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
  }
  proc far_is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
  }
  # Clock pins of the registers and slices on a clock net, and behind the clock gates on it
  # A slice's clock buffer stands at its pin, so the far wire is the one into that buffer: run
  # 032's slice 0 buffer hung 140 um from its leaf, and the slice's payload inputs read FF hold
  # +7.6 ps on global route parasitics and -26.8 ps routed. SRAMs are left out, since no hold
  # miss was seen at them.
  proc far_sinks {net} {
    global hardened_blocks
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]] || [far_is_buffer $sink]} continue
      set master [$sink getMaster]
      if {[$master isBlock] && [$master getName] ni $hardened_blocks} continue
      if {[far_is_gate $sink]} {
        set gated [[$sink findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend pins {*}[far_sinks $gated]
        }
        continue
      }
      lappend pins [$sink getName]/[[$iterm getMTerm] getName]
    }
    return $pins
  }

  set far_leaves {}
  set far_pins {}
  foreach inst [$block getInsts] {
    if {![far_is_buffer $inst]} continue
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    if {$out eq "NULL" || $in eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    set pins [far_sinks $out]
    if {![llength $pins]} continue
    set driver ""
    foreach iterm [$in getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [far_centre $inst] x y
    lassign [far_centre $driver] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance <= $grt_far_leaf_distance} continue
    lappend far_leaves [format "%s %.1f um from %s, %d clock pins" [$inst getName] $distance [$driver getName] [llength $pins]]
    lappend far_pins {*}$pins
  }
  foreach line $far_leaves {
    puts "Far leaf: $line"
  }
  # One name a call: get_pins given the whole list matched only the names without escapes
  foreach name $far_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "Far leaves: clock pin $name not found in the timing network"
    }
    set_clock_uncertainty -hold $far_uncertainty $pin
  }
  puts [format "Far leaves: %d leaf clock buffers over %s um from their drivers, %d clock pins at %s ps of hold uncertainty" \
    [llength $far_leaves] $grt_far_leaf_distance [llength $far_pins] $far_uncertainty]
}
