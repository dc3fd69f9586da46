# Slice grid

# Rails on M1 and M2, straps on M5 that are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
