# Placement helpers

# Pick the placer's density: the cells' share of the free rows plus headroom
proc placement_density {headroom} {
  set block [ord::get_db_block]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy])}]
  }
  set density [expr {min(0.95, $cells / $rows + $headroom)}]
  puts [format "placement density %.2f (cells fill %.1f%% of the rows)" \
    $density [expr {100 * $cells / $rows}]]
  return $density
}

# Move each port's buffer onto its port, since buffer_ports leaves them far off
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 0.5]
  set moved 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "placed $moved port buffers at their ports"
}

# Buffer the chain inputs, which buffer_ports skips because the functional
# constraints hold them constant
proc buffer_chain_inputs {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match {scan_in*} $name] || [$port getNet] eq "NULL"} {
      continue
    }
    set index [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$port getNet] getName] \
      -buffer_name chain_input_$index -net_name chain_input_$index
    incr buffered
  }
  puts "buffered $buffered chain inputs"
}

# Give the cells that repairs added inside a fence to the fence's group, since
# new cells join no group and would else be legalized out of the fence
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  if {$joined} {
    puts "join_fences: $joined new cells joined the fence they stand in"
  }
}

# Buffer the ports, repair slew and load, legalize, then repair setup at the slow corner
proc repair_placement {} {
  estimate_parasitics -placement
  buffer_ports
  buffer_chain_inputs
  place_port_buffers
  detailed_placement
  estimate_parasitics -placement
  repair_design
  join_fences
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  join_fences
  detailed_placement
  global_connect
  check_placement -verbose
  estimate_parasitics -placement
}

# Report timing, cell count and area of a placed stage
proc report_placement {stage} {
  global results
  report_stage_timing $stage
  report_design_area
  set cells [llength [[ord::get_db_block] getInsts]]
  puts "$stage: $cells instances"
  report_cell_usage > $results/$stage.cells.rpt
}
