# Divider case with define_corners

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set lef_dir /opt/orfs/flow/platforms/asap7/lef
set corners [split $::env(CORNERS) ,]

# Read Liberty per corner
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog divider.v
link_design divider
read_sdc divider.sdc

# Report clk_cfg latency and the hold check into cfg_reg at each corner
foreach corner $corners {
  puts "== corners {$corners}, corner $corner"
  report_clock_latency -scenes $corner -clocks clk_cfg -digits 1
  report_checks -scenes $corner -path_delay min -to cfg_reg/D -format full_clock_expanded -digits 1
}
foreach corner $corners {
  puts [format "SUMMARY corners {%s} %s: worst hold %.1f ps, worst setup %.1f ps" $corners $corner \
    [sta::worst_slack -min -scene $corner] [sta::worst_slack -max -scene $corner]]
}
