# Top port-disable ECO

set eco_signal_layers M2-M7
set eco_clock_layers M4-M7
set eco_top_layer M7
# The timing-driven placer stops with an internal error on the top's fenced
# rows, so the new cells keep their first places and are only legalized.
set eco_global_placement 0

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
proc eco_extract {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_corners {slow fast}
}
source [file dirname [info script]]/../common/eco_port_disable.tcl
