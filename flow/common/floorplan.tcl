# Floorplan helpers

# Round a length up or down to a multiple of a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Find the instances of a master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Take the pipe number from an instance's hierarchical name
proc pipe_of {inst} {
  if {![regexp {pipe[^0-9]*([0-9]+)} [$inst getName] -> pipe]} {
    error "no pipe number in [$inst getName]"
  }
  return $pipe
}

# Sum the standard-cell area with every flop counted as its scan twin
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin_name]} {
      set master [$db findMaster $twin_name]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
                            * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
                              * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Place a macro with its lower-left corner at x y and fix it
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place ports in a row along an edge, first to last from a starting point
proc place_pin_row {ports layer edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x_max [ord::dbu_to_microns [$die xMax]]
  set y_max [ord::dbu_to_microns [$die yMax]]
  set position $start
  foreach port $ports {
    switch $edge {
      south {set location [list $position 0]}
      north {set location [list $position $y_max]}
      west  {set location [list 0 $position]}
      east  {set location [list $x_max $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Expand a bus into its bit names, lowest bit first
proc bus_bits {name width {from 0}} {
  set bits {}
  for {set i $from} {$i < $from + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Add taps to row pieces that the tap command left bare or sparse
proc fill_tap_gaps {tap_master max_distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master]
  set width [$master getWidth]
  set limit [ord::microns_to_dbu $max_distance]

  # Collect the taps of each row by its lower edge
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
      set box [$inst getBBox]
      dict lappend taps_by_row [$box yMin] [$box xMin]
    }
  }

  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set site [[$row getSite] getWidth]
    set xs {}
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach x [dict get $taps_by_row [$box yMin]] {
        if {$x >= $x0 && $x < $x1} {
          lappend xs $x
        }
      }
    }

    # Walk the row; uncovered is the first point that no tap reaches yet
    set uncovered $x0
    set wanted {}
    foreach x [concat [lsort -integer $xs] [list [expr {$x1 + $limit}]]] {
      while {$uncovered < min($x - $limit, $x1)} {
        set tap_x [expr {min($uncovered + $limit, $x1 - $width)}]
        set tap_x [expr {min($tap_x, $x - $width)}]
        set tap_x [expr {$x0 + (($tap_x - $x0) / $site) * $site}]
        lappend wanted $tap_x
        set uncovered [expr {$tap_x + $width + $limit}]
      }
      set uncovered [expr {max($uncovered, $x + $width + $limit)}]
    }

    foreach tap_x $wanted {
      set inst [odb::dbInst_create $block $master "TAP_GAP_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $tap_x [$box yMin]
      $inst setPlacementStatus LOCKED
      incr added
    }
  }
  puts "fill_tap_gaps: added $added taps where rows had none within $max_distance um"
  return $added
}

# Write the outline, regions, channels and pin zones, name {x0 y0 x1 y1} pairs, for the reports
proc write_regions {file outline regions channels {zones {}}} {
  set boxes {}
  foreach {name box} $regions {
    lappend boxes [format {"%s": [%s]} $name [join $box ", "]]
  }
  set gaps {}
  foreach {name box} $channels {
    lappend gaps [format {"%s": [%s]} $name [join $box ", "]]
  }
  set pin_zones {}
  foreach {name box} $zones {
    lappend pin_zones [format {"%s": [%s]} $name [join $box ", "]]
  }
  set out [open $file w]
  puts $out "{"
  puts $out [format {  "outline": [%s],} [join $outline ", "]]
  puts $out "  \"regions\": {[join $boxes {, }]},"
  puts $out "  \"channels\": {[join $gaps {, }]},"
  puts $out "  \"pin_zones\": {[join $pin_zones {, }]}"
  puts $out "}"
  close $out
}
