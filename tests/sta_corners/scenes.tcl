# Divider case with modes and scenes

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set lef_dir /opt/orfs/flow/platforms/asap7/lef
set layout $::env(LAYOUT)

# Read Liberty for both corners
foreach corner {ss ff} {
  set tag [string toupper $corner]
  set libs($corner) [list $lib_dir/asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]
  foreach lib $libs($corner) { read_liberty $lib }
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog divider.v
link_design divider

# Read every SDC into its mode, then define the scenes
# With layout shared, a mode holds both corners; with percorner, each scene has a mode of its own.
set sdc(func) divider.sdc
set sdc(shift) divider_shift.sdc
set scene_list {}
foreach mode {func shift} {
  foreach corner {ss ff} {
    set mode_name [expr {$layout eq "shared" ? $mode : "${mode}_$corner"}]
    lappend scene_list [list ${mode}_$corner $mode_name $corner]
    if {$mode_name ni [get_modes *]} {
      read_sdc -mode $mode_name $sdc($mode)
    }
  }
}
foreach scene $scene_list {
  lassign $scene name mode_name corner
  define_scene $name -mode $mode_name -liberty $libs($corner)
}

# Report clk_cfg latency and the hold check into cfg_reg in each functional scene
foreach scene $scene_list {
  lassign $scene name mode_name corner
  if {![string match func* $name]} continue
  # Pick the scene with sta::set_cmd_scene, since set_mode leaves get_clocks on the last scene's mode.
  sta::set_cmd_scene [sta::find_scene $name]
  puts "== layout $layout, scene $name, mode $mode_name"
  report_clock_latency -scenes $name -clocks clk_cfg -digits 1
  report_checks -scenes $name -path_delay min -to cfg_reg/D -format full_clock_expanded -digits 1
}
foreach scene $scene_list {
  set name [lindex $scene 0]
  puts [format "SUMMARY layout %s %s: worst hold %.1f ps, worst setup %.1f ps" $layout $name \
    [sta::worst_slack -min -scene $name] [sta::worst_slack -max -scene $name]]
}
