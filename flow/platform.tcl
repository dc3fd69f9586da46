# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, the first gives flops and clock buffers
set vt_list {L R SL}

# Standard-cell Liberty by corner (SS, TT or FF)
proc stdcell_libs {corner} {
  global lib_dir vt_list
  set files {}
  foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set stdcell_lefs {}
foreach vt $vt_list {
  lappend stdcell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# SRAM views
proc macro_lef {name} { return $::lef_dir/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }

# Cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin, and DFFASRHQNx1 has an asynchronous reset that no scan flop offers.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set row_height 0.270
