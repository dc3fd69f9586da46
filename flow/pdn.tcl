# Power grid

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/3_scan.odb

# Connect supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build this level's grid
source flow/grid/$::env(LEVEL).tcl
pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/4_pdn.odb
