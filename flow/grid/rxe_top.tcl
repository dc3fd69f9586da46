# Top grid

# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch [expr {2 * $strap_pitch}] -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 cut spacing, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Join the slices' M5 straps to the M6 straps that cross them
define_pdn_grid -name slices -macro -cells rxe_slice -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram7_2048x39} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
