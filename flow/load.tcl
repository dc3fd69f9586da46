# Design with timing views

source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl
set out_dir $::env(OUT_DIR)
set block_dir $::env(BLOCK_DIR)

source $platform_dir/liberty_suppressions.tcl

# Read Liberty for the slow and fast corners, or for those that the stage or the level names
# The standard cells go first, so that the session's units are theirs (ps, fF). The top loads
# one corner a session, since OpenSTA mixes the corners of clk_cfg with two loaded.
if {![info exists corners]} {
  if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER)]
  } elseif {[info exists session_corners]} {
    set corners $session_corners
  } else {
    set corners {ss ff}
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [stdcell_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner [macro_lib $macro]
  }
  foreach block $hardened_blocks {
    read_liberty -corner $corner $block_dir/$block/${block}_$corner.lib
  }
}

# Read the previous stage and set wire parasitics per layer
read_db $out_dir/$stage_in.odb
source $platform_dir/setRC.tcl

# Keep a gap beside each cell in legalization, where the settings ask for one
# The router's first pass at the top left most of its violations on M2 at pin access.
if {[info exists detail_padding]} {
  set_placement_padding -global -left $detail_padding -right $detail_padding
}
