# Power grid helpers

# Put a placement blockage over every stretch of an edge row (at the core's
# south or north edge) that lies farther than half a column pitch from every
# via stack on the row's outer rail. Pins at the die's edge take the columns'
# ends there, so pdngen leaves that rail without stacks, and a cell on such a
# stretch is fed along the thin M1 and M2 rails alone. Fixed cells (taps) in a
# stretch stay outside its blockages.
proc block_unfed_edge_rows {column_pitch_um} {
  set block [ord::get_db_block]
  set reach [expr {[ord::microns_to_dbu $column_pitch_um] / 2}]
  set core [$block getCoreArea]
  set blocked 0
  set count 0
  foreach edge [list [$core yMin] [$core yMax]] {
    # The M2 to M3 vias of each supply stack that lie on the outer rail
    set stacks {}
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia]} {
            continue
          }
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M2" && [$box yMin] <= $edge && [$box yMax] >= $edge} {
            lappend stacks [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
    }
    set stacks [lsort -integer -unique $stacks]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] != $edge && [$box yMax] != $edge} {
        continue
      }
      # The stretches of this row farther than half a pitch from every stack
      set from [$box xMin]
      set gaps {}
      foreach stack $stacks {
        if {$stack - $reach > $from} {
          lappend gaps $from [expr {min($stack - $reach, [$box xMax])}]
        }
        set from [expr {max($from, $stack + $reach)}]
      }
      if {$from < [$box xMax]} {
        lappend gaps $from [$box xMax]
      }
      # Less the fixed cells that stand in them
      set fixed {}
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$inst isFixed] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
          lappend fixed [list [$cell xMin] [$cell xMax]]
        }
      }
      set fixed [lsort -integer -index 0 $fixed]
      foreach {x0 x1} $gaps {
        foreach cell $fixed {
          lassign $cell c0 c1
          if {$c1 <= $x0 || $c0 >= $x1} {
            continue
          }
          if {$c0 > $x0} {
            odb::dbBlockage_create $block $x0 [$box yMin] $c0 [$box yMax]
            set blocked [expr {$blocked + $c0 - $x0}]
            incr count
          }
          set x0 [expr {max($x0, $c1)}]
        }
        if {$x1 > $x0} {
          odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
          set blocked [expr {$blocked + $x1 - $x0}]
          incr count
        }
      }
    }
  }
  puts [format "edge rows: %d blockages, %.2f um of row, where the outer rail has no via stack within %.2f um" \
    $count [ord::dbu_to_microns $blocked] [ord::dbu_to_microns $reach]]
}
