# Supply connections

read_db $::env(DB)
set block [ord::get_db_block]

# Count supply pins left off their net
# check_power_grid looks only at the pins a supply net already has, so a cell whose VDD pin
# was never connected passes it.
set missing 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr missing
      if {$missing <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Check that every connected pin reaches the grid
set grid_failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "Power grid check of $net failed: $message"
    set grid_failed 1
  }
}

puts "Supply pins off their net: $missing"
if {$missing > 0 || $grid_failed} {
  puts "Supply check FAIL"
  exit 1
}
puts "Supply check PASS"
