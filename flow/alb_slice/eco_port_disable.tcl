# Slice port-disable ECO

set eco_signal_layers M2-M6
set eco_clock_layers M4-M6
set eco_top_layer M6
set eco_global_placement 1
set eco_placement_options -timing_driven

# The new disabled tests hung on the level copies slowed the copies' own paths
# by up to 78 ps, so they take the levels through buffers of their own
set eco_isolated_registers {g_pipe\[*\].levels\[*\]*}
set eco_isolation_buffer BUFx2_ASAP7_75t_R
proc eco_extract {} {
  extract_corners {slow fast}
}
source [file dirname [info script]]/../common/eco_port_disable.tcl
