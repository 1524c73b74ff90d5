# Clock tree helpers

# Take the memories' pins off a clock net, so that the tree builder does not
# give them a macro tree of their own. Returns {pin net} pairs.
proc detach_macro_clock_pins {net masters} {
  set detached {}
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] getName] in $masters} {
      lappend detached [list $term $net]
    }
  }
  foreach pair $detached {
    [lindex $pair 0] disconnect
  }
  puts "detached [llength $detached] memory clock pins from [$net getName]"
  return $detached
}

# Find the nets of a clock tree that drive register clock pins directly,
# walking from a root net through the tree's buffers only, so that no leaf
# lies behind a clock gate. Returns {net driver_inst} pairs.
proc register_tree_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    set driver NULL
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        set driver [$term getInst]
        continue
      }
      set master [[$term getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        set output [[$term getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![$master isBlock] && [$master isSequential] && ![string match ICG* $name]} {
        set drives_registers 1
      }
    }
    if {$drives_registers && $driver ne "NULL"} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Hang each memory on a buffer of its own, driven from the net that feeds the
# nearest register leaf, so that the memory is clocked at the leaves' level. A
# memory clock pin loads as much as fifty flops, which would slow a shared leaf.
proc attach_to_register_tree {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set pins_by_inst [dict create]
  foreach pair $detached {
    lassign $pair term root_net
    dict lappend pins_by_inst [[$term getInst] getName] $term
  }
  set leaves [register_tree_leaves $root_net]
  set index 0
  dict for {name terms} $pins_by_inst {
    set pin_x 0
    set pin_y 0
    foreach term $terms {
      set box [$term getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $terms]}]
      incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $terms]}]
    }

    # Pick the leaf whose driver stands nearest the pins
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no register leaf under [$root_net getName] for $name"
    }
    set feed [[$best findITerm A] getNet]

    # Place the buffer beside the pins and wire it between the feed and the memory
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach term $terms {
      $term connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %d clock pins on %s, fed from %s beside %s" $name [llength $terms] \
      [$buffer getName] [$feed getName] [$best getName]]
    incr index
  }
  global_connect
}

# Report insertion and skew of every clock at one corner
proc report_clock_tree {corner file} {
  report_clock_latency -corner $corner -digits 1 >> $file
  report_clock_skew -corner $corner -digits 1 >> $file
}
