# Slice abstract for the top

source [file dirname [info script]]/../common/setup.tcl
set corner $::env(ABSTRACT_CORNER)
set abstract_dir $results/abstract
file mkdir $abstract_dir

# Take the driving cell out of the constraints, since the timing model would
# count the clock port's driver into every arc.
set source_sdc [open $::env(SDC_FUNC)]
set model_sdc $abstract_dir/func_without_driver.sdc
set target [open $model_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source_sdc
close $target

# Write this corner's view from a session that holds only this corner
read_corners [list $corner]
read_db $results/place.odb
read_sdc $model_sdc
set_wire_values
estimate_parasitics -placement
write_timing_model -corner $corner -library_name alb_slice_$corner \
  $abstract_dir/alb_slice_$corner.lib
puts "wrote $abstract_dir/alb_slice_$corner.lib"

# Write the LEF once, with every layer that the slice uses closed over its area
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/alb_slice.lef
  puts "wrote $abstract_dir/alb_slice.lef"
}
