# Slice port-disable ECO

set eco_signal_layers M2-M6
set eco_clock_layers M4-M6
set eco_top_layer M6
set eco_global_placement 1
proc eco_extract {} {
  extract_corners {slow fast}
}
source [file dirname [info script]]/../common/eco_port_disable.tcl
