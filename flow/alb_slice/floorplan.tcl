# Slice floorplan

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/floorplan.tcl

read_corners slow
read_verilog $::env(NETLIST)
link_design alb_slice
read_sdc $::env(SDC_FUNC)
set_wire_values

# Size the outline from the netlist with every flop as its scan twin. The
# height is fixed by the die's shape, and the width goes to the nearest grid
# step, which keeps the starting utilization closest to 62%, but no wider
# than the slice's area goal of 18,250 um2 allows, since the top's floorplan
# rests on that width.
set target_utilization 0.62
set area_goal 18250.0
set height 174.96
set cell_area [scan_cell_area]
set macro_area [macro_area]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set width [expr {round(($cell_area + $macro_area + $tap_area) \
                         / ($target_utilization * $height) / 0.432) * 0.432}]
  set width [expr {min($width, floor($area_goal / $height / 0.432) * 0.432)}]
  set tap_area [expr {$height / 0.27 * (ceil($width / 25.0) + 2) * 0.108 * 0.27}]
}
puts [format "outline %.3f x %.3f um: cells %.0f um2 (scan), macros %.0f um2, taps about %.0f um2" \
  $width $height $cell_area $macro_area $tap_area]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Stand the path-set macros back to back in the middle, pins toward their pipes
set path_sets [instances_of fakeram_256x128]
set ram_width 16.72
set ram_height 84.0
set middle [snap_down [expr {$width / 2}] 0.432]

# Leave two M4 pitches between the two macros of a column. M4 keeps wide
# metal 72 nm from other metal: abutting put the upper macro's lowest pin 48 nm
# from the lower macro's obstruction, and one pitch left the obstructions
# themselves 48 nm apart.
set stack_gap 0.096
set column_bottom [snap_down [expr {($height - 2 * $ram_height - $stack_gap) / 2}] 0.048]
foreach pipe {0 1} {
  set column {}
  foreach inst $path_sets {
    if {[pipe_of $inst] == $pipe} {
      lappend column $inst
    }
  }
  if {[llength $column] != 2} {
    error "pipe $pipe has [llength $column] path-set macros, not 2"
  }
  if {$pipe == 0} {
    set x [expr {$middle - $ram_width}]
    set orient R0
  } else {
    set x $middle
    set orient MY
  }
  set y [expr {$column_bottom + $ram_height + $stack_gap}]
  foreach inst $column {
    place_fixed $inst $x $y $orient
    set y [expr {$y - $ram_height - $stack_gap}]
  }
}

# Stack each pipe's flow-table macros at its outer corner, pins inward
set flow_tables [instances_of fakeregfile_128x64]
set file_width 8.36
set file_height 33.6
foreach pipe {0 1} {
  set stack {}
  foreach inst $flow_tables {
    if {[pipe_of $inst] == $pipe} {
      lappend stack $inst
    }
  }
  if {[llength $stack] != 2} {
    error "pipe $pipe has [llength $stack] flow-table macros, not 2"
  }
  if {$pipe == 0} {
    set x 0
    set orient MY
  } else {
    set x [expr {$width - $file_width}]
    set orient R0
  }
  set y 0
  foreach inst $stack {
    place_fixed $inst $x $y $orient
    set y [expr {$y + $file_height}]
  }
}

# Cut rows around the macros and place taps. The halo above and below is
# smaller, so that seven rows stand at each end of the path-set columns.
set halo 2.0
set halo_y 1.5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo_y
fill_tap_gaps TAPCELL_ASAP7_75t_R 25

# Keep the placer out of a strip in front of the path-set pins, which take about 530 wires each
set pin_keepout 4.0
foreach inst $path_sets {
  set box [$inst getBBox]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    set x0 [expr {$x1 - $pin_keepout}]
  } else {
    set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    set x1 [expr {$x0 + $pin_keepout}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Place the samples and then the header and decision pins of each pipe on the
# south edge. The samples go first, at the inner end, because the top routes
# them along its south strip to the spine.
set pipe_ports {}
foreach pipe {0 1} {
  set ports [list "hdr_valid\[$pipe\]" "hdr_ready\[$pipe\]"]
  lappend ports {*}[bus_bits hdr_data 96 [expr {96 * $pipe}]]
  lappend ports "dec_valid\[$pipe\]" "dec_err\[$pipe\]"
  lappend ports {*}[bus_bits dec_port 6 [expr {6 * $pipe}]]
  lappend ports {*}[bus_bits dec_group 9 [expr {9 * $pipe}]]
  lappend pipe_ports $ports
}
set logic_width [expr {$middle - $ram_width - $halo - $pin_keepout - $file_width - $halo}]
set south_pitch [snap_down [expr {$logic_width / [llength [lindex $pipe_ports 0]]}] 0.048]
set south_pitch [expr {max($south_pitch, 0.096)}]
set samples {}
foreach pipe {0 1} {
  lappend samples "smp_valid\[$pipe\]" {*}[bus_bits smp_group 9 [expr {9 * $pipe}]]
}
set pipe0_start [place_pin_row $samples M5 south [expr {$file_width + $halo + 1.0}] $south_pitch]
set pipe0_end [place_pin_row [lindex $pipe_ports 0] M5 south $pipe0_start $south_pitch]
set pipe1_start [expr {$width - $file_width - $halo - 1.0 \
                       - $south_pitch * ([llength [lindex $pipe_ports 1]] - 1)}]
place_pin_row [lindex $pipe_ports 1] M5 south $pipe1_start $south_pitch

# Put scan under the macro columns, where no pipe pin is
set scan_ports [concat scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
set scan_start [expr {$middle - 4 * 0.48}]
if {$pipe0_end > $scan_start} {
  error "pipe 0 pins run into the scan pins at [format %.3f $pipe0_end] um"
}
place_pin_row $scan_ports M5 south $scan_start 0.48

# Centre the clock on the north edge, with configuration in west and out east
place_pin_row {clk} M5 north $middle 0
set config_in [concat rst_n cfg_valid cfg_write cfg_bcast [bus_bits cfg_addr 5] \
  [bus_bits cfg_wdata 32]]
set north_pitch 0.384
place_pin_row $config_in M5 north \
  [expr {$middle - 2.0 - $north_pitch * [llength $config_in]}] $north_pitch
place_pin_row [bus_bits cfg_rdata 32] M5 north [expr {$middle + 2.0}] $north_pitch

# Line up each congestion bit across the slice so that slices chain straight
set cong_pitch 0.192
set cong_bottom [snap_up [expr {2 * $file_height + $halo_y + 2.0}] 0.048]
if {$cong_bottom + 512 * $cong_pitch > $height - 2.0} {
  error "congestion pins do not fit above the flow-table macros"
}
place_pin_row [bus_bits cong_in 512] M4 west $cong_bottom $cong_pitch
place_pin_row [bus_bits cong_out 512] M4 east $cong_bottom $cong_pitch

# Describe the regions for the reports
write_regions $results/floorplan.regions.json [list 0 0 $width $height] \
  [list slice [list 0 0 $width $height]] {}

# Swap the flops for scan flops
source $flow_dir/scan/swap.tcl

report_design_area
save_stage floorplan
