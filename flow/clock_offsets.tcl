# Clock offsets from the mean

# Map each register's clock pin to its latest offset from the mean over the corners
proc clock_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  set offsets {}
  dict for {pin corners} $arrivals {
    set offset -1.0
    dict for {corner time} $corners {
      set offset [expr {max($offset, $time - [dict get $means $corner])}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set offsets $iterm [expr {$offset * 1e12}]
    }
  }
  return $offsets
}
