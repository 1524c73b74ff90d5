# Top port-disable ECO

set eco_signal_layers M2-M7
set eco_clock_layers M4-M7
set eco_top_layer M7
# The timing-driven placer stops with an internal error on the top's fenced
# rows, so the new cells are placed by wire length alone. Only legalized, they
# left the filters' new level paths about 80 ps short in the third top ECO.
set eco_global_placement 1
set eco_placement_options {}
# The repairs' buffers join their driver's region, and in run J 31 hold
# buffers took the AHB corner from 75.7 to 78.2%. The release's placement
# leaves them to the band beside it.
set eco_repair_free_groups ahb_corner

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
proc eco_extract {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_corners {slow fast}
}
source [file dirname [info script]]/../common/eco_port_disable.tcl
