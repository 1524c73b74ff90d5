# Top power grid

source [file dirname [info script]]/../common/setup.tcl
load_stage floorplan {slow}
set block [ord::get_db_block]

# Tie every supply pin to its net, the slices' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the spine's column, strips included, a domain of its own on the same
# nets, so that it can carry a denser mesh than the rest of the top. Its
# region is only for the grid and goes once the grid stands.
set die [$block getDieArea]
set spine [lindex [[$block findRegion spine] getBoundaries] 0]
set column [odb::dbRegion_create $block spine_column]
odb::dbBox_create $column [$spine xMin] [$die yMin] [$spine xMax] [$die yMax]
set_voltage_domain -name SPINE -region spine_column -power VDD -ground VSS

# Close M5 to M7 over the occupancy pins while the grid is built, so that the
# straps stop short of the pin zone; the blockages go once the grid stands.
set zone_depth 3.0
set occupancy_x {}
foreach port [$block getBTerms] {
  if {[string match occ_data* [$port getName]]} {
    set box [$port getBBox]
    lappend occupancy_x [$box xMin] [$box xMax]
  }
}
set occupancy_x [lsort -integer $occupancy_x]
set zone [list [expr {[lindex $occupancy_x 0] - [ord::microns_to_dbu 0.5]}] \
  [expr {[$die yMax] - [ord::microns_to_dbu $zone_depth]}] \
  [expr {[lindex $occupancy_x end] + [ord::microns_to_dbu 0.5]}] [$die yMax]]
set zone_blockages {}
foreach layer {M5 M6 M7} {
  lappend zone_blockages [odb::dbObstruction_create $block \
    [[ord::get_db_tech] findLayer $layer] {*}$zone]
}

# Build rails, M5 and M6 over the top's own rows, M7 over everything and an M8-M9 mesh.
# The M7 straps stand every 2.7 um, as over the spine: the top's signals use
# little M7 (23 mm of wire, 0.2 mm of it over the slices), and at 5.4 um each
# slice's current climbed from its M6 pins into half as many straps, which
# left 1.76% of drop (both rails) at the slices' pins in the power virus.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 1.0

# M8 and M9 carry power only, so both are filled with straps as wide as the
# kit allows (2 um), in VDD and VSS pairs every 6.25 um, eight pairs to the
# bump pitch. Each bump's 16 um pad then lands on two straps of its own rail,
# and the current spreads from it over every M8 row and M9 column. With one
# M9 pair a bump column and an M8 pair every 10 um, both 1.6 um wide, the top
# dropped 2.40% on VDD and 1.96% on VSS in the power virus's window (275 mW),
# and the slices' clock cells summed up to 4.47% over both levels.
set bump_pitch 50.0
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_spacing 1.12
# Centre each pair on the bump columns and rows, 25 um from the die's corner;
# the offset places the centre of a pair's first (VDD) strap.
set mesh_offset [expr {fmod($bump_pitch / 2 - ($mesh_width + $mesh_spacing) / 2, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the spine's own mesh: M5 columns in pairs on 1.08 um and M6 rows on
# 2.7 um, under M7 straps at 2.7 um like the rest of the top. The spine's
# dense logic lies between the bump rows, and with the M7 straps alone a
# clock buffer there saw 1.79% of drop summed over both levels. With the M6
# rows on 5.4 um the spine's clock buffers lost up to 0.09% a rail between M7
# and M5, and with the M5 columns on 2.16 um another 0.13% between M5 and the
# cell, and the worst summed to 1.69% with the slices' current drawn where
# their grid takes it.
define_pdn_grid -name spine -voltage_domains SPINE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.8 -pitch 2.7 -offset 1.0
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}

# Join the slices' M6 supply pins to the M7 straps above them
define_pdn_grid -name slices -macro -voltage_domains CORE -cells alb_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Join the counter macros' M4 rails to the M5 straps that cross them
define_pdn_grid -name counters -macro -voltage_domains SPINE -cells fakeram_256x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid counters -layers {M4 M5}

pdngen
foreach blockage $zone_blockages {
  odb::dbObstruction_destroy $blockage
}
odb::dbRegion_destroy $column
check_power_grid -net VDD
check_power_grid -net VSS

# Write the bump feed points for IR analysis: every strap of the bump's rail
# under its 16 um pad feeds it, with a point every 1.6 um along the strap, kept
# to the pad and to the strap's length
set block [ord::get_db_block]
set sources [open $results/power_sources.toml w]
puts $sources "# Bump feed points of the top's supply nets, written by flow/maracas_alb/pdn.tcl"
puts $sources "# (make pdn-maracas_alb, layout/power_sources.toml of the build). Generated: copy it"
puts $sources "# again after a change of the die, the bump array or the M9 straps."
puts $sources "\[power\]"
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pad 16.0
set point 1.6
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set points {}
  set bumps 0
  for {set i 0} {25 + 50 * $i < $width} {incr i} {
    for {set j 0} {25 + 50 * $j < $height} {incr j} {
      set rail [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      if {$rail ne $net} {
        continue
      }
      set centre_x [expr {25.0 + 50 * $i}]
      set centre_y [expr {25.0 + 50 * $j}]
      set fed 0
      foreach strap $straps {
        lassign $strap left right bottom top
        set x [expr {($left + $right) / 2}]
        # A strap feeds the bump if a whole point fits on it inside the pad
        if {$right - $left < $point || abs($x - $centre_x) > ($pad - $point) / 2} {
          continue
        }
        set low [expr {max($centre_y - ($pad - $point) / 2, $bottom + $point / 2)}]
        set high [expr {min($centre_y + ($pad - $point) / 2, $top - $point / 2)}]
        for {set y $low} {$y <= $high + 1e-6} {set y [expr {$y + $point}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
          incr fed
        }
      }
      if {$fed < 2 * 8} {
        error "the $net bump at ($centre_x, $centre_y) has $fed feed points on M9, fewer than two straps' worth"
      }
      incr bumps
    }
  }
  puts "$net: [llength $points] feed points under $bumps bumps"
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
puts "wrote $results/power_sources.toml"

save_stage pdn
