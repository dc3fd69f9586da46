# Clock gates' arcs without the kit's condition, for the top's sessions that time both modes

# The kit's clock gates condition one of their CLK-to-GCLK fall arcs on (ENA) + (!ENA * SE). Read
# with it, OpenSTA left the D pins of the flops behind u_regs's gates with no hold check in the
# shift mode (u_regs/write_address[6]: "Path is unconstrained"), where the SEQ views made by
# flow/gate_liberty.py, without that line, gave the check and -13.0 ps at FF on the routed top of
# run 027. The sessions that source this file read those views in place of the kit's.
if {![info exists ::env(GATE_LIB_DIR)]} {
  error "GATE_LIB_DIR names no folder of clock-gate views"
}
rename read_liberty read_kit_liberty
proc read_liberty {args} {
  set file [lindex $args end]
  if {[string match *_SEQ_* [file tail $file]]} {
    set file $::env(GATE_LIB_DIR)/[file tail $file]
    if {![file exists $file]} {
      error "No clock-gate view $file"
    }
  }
  read_kit_liberty {*}[lrange $args 0 end-1] $file
}
