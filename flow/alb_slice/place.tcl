# Slice placement and repair

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/place.tcl
load_stage pdn
set_routing_layers -signal M2-M6 -clock M4-M6

# Place once to learn where the flops stand, keeping repairs off scan_en
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven \
  -density [placement_density 0.10]

# Stitch four chains on clk by location
set scan_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
source $flow_dir/scan/stitch.tcl

# Repair at the slow corner, then report and save
repair_placement
report_placement place
save_stage place
