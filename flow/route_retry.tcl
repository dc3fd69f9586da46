# Detailed route round pins without access

# A pin that the router finds without an access point stops it, on a net that the repair or ECO
# did not touch (DRT-1231 on the slice of run 023). Its net loses its wires too, and the router
# runs again, at most five times.
proc route_retrying {drc_file} {
  set attempts 0
  while 1 {
    set route_command [list detailed_route -output_drc $drc_file -verbose 1]
    if {![catch {tee -variable route_log $route_command} message]} break
    incr attempts
    if {$attempts > 5 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Routing again without the wires of [$net getName], whose pin $pin_name had no access point"
  }
}
