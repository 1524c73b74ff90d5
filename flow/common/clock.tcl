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

# Rising-edge arrival at a pin at one corner, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

# Mean arrival at the register clock pins at one corner, memories (the cells
# outside the standard-cell library) and clock gates left out
proc mean_register_arrival {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
      continue
    }
    set total [expr {$total + [pin_arrival $pin $corner]}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pins to measure"
  }
  return [expr {$total / $count}]
}

# Place a clock buffer at x y (microns) on an input net and return its output net
proc place_clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[ord::microns_to_dbu $x] - $width / 2}] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# Run a straight chain of clock buffers from x0 to x1 along y, no two more
# than span apart, the last at x1; returns the chain's output net
proc clock_chain {prefix master input_net x0 x1 y span} {
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $span)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set net [place_clock_buffer ${prefix}_$stage $master $net $x $y]
  }
  return $net
}

# Repair hold in shift mode, then restore the functional case analysis. The
# functional constraints hold scan_en and scan_in constant, so no other repair
# sees the paths from the chain inputs to the chains' first flops. Keep the
# margin small, since every flop-to-flop shift path below it gets a buffer too.
proc repair_chain_heads {clock margin} {
  set enable [get_ports scan_en]
  set inputs [get_ports scan_in*]
  unset_case_analysis $enable
  unset_case_analysis $inputs
  set_case_analysis 1 $enable
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $inputs
  set_input_delay {*}[at_mean_arrival $clock] -max 0 $inputs
  repair_timing -hold -hold_margin $margin
  unset_case_analysis $enable
  set_case_analysis 0 $enable
  set_case_analysis 0 $inputs
}
