# Functional ECO helpers

# Open a released final database behind its clock tree
proc eco_load_release {database} {
  set ::clock_tree_built 1
  read_corners {slow fast}
  read_db $database
  read_sdc $::env(SDC_FUNC)
  set_wire_values
  set_propagated_clock [all_clocks]
}

# Name, place and master of every cell that the released database holds
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Logic cells whose outputs drive nothing
proc eco_dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} || ![$term isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend dead $inst
    }
  }
  return $dead
}

# The net that an edit names: {new NET}, {pin CELL PIN} or {port NAME}
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: no cell $name in the database"
      }
      set term [$inst findITerm $pin]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $term connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "ECO: unknown net reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: no net for $reference"
  }
  return $net
}

# Connect a cell's pin to a net and remember the net as touched
proc eco_connect {inst_name pin net} {
  global eco_touched
  set inst [[ord::get_db_block] findInst $inst_name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "ECO: no pin $pin on $inst_name"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set eco_touched [$old getName] 1
    $term disconnect
  }
  $term connect $net
  dict set eco_touched [$net getName] 1
}

# Put a scan flop's chain back together without it
proc eco_unstitch {flop} {
  global eco_touched
  set block [ord::get_db_block]
  set scan_in [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$scan_in eq "NULL" || $output eq "NULL"} {
    return
  }
  foreach term [$output getITerms] {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    set master [[$inst getMaster] getName]
    set to_port 0
    if {[string match BUF* $master] && $pin eq "A"} {
      set buffered [[$inst findITerm Y] getNet]
      foreach port [$buffered getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          set to_port 1
        }
      }
    }
    if {$pin eq "SI" || $to_port} {
      $term disconnect
      $term connect $scan_in
    }
  }
  foreach port [$output getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      $port disconnect
      $port connect $scan_in
    }
  }
  dict set eco_touched [$scan_in getName] 1
  dict set eco_touched [$output getName] 1
}

# Centre of a cell in database units
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each new cell a first place at the mean of the cells it connects to,
# over a few rounds, so that chains of new cells settle between their ends
proc eco_seed_places {new_cells} {
  set block [ord::get_db_block]
  set fixed [dict create]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [eco_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set place [dict create]
  foreach name $new_cells {
    dict set place $name $middle
  }
  for {set round 0} {$round < 12} {incr round} {
    foreach name $new_cells {
      set inst [$block findInst $name]
      set points {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [llength [$net getITerms]] > 40} {
            continue
          }
          set peer_name [$peer getName]
          if {[dict exists $place $peer_name]} {
            lappend points [dict get $place $peer_name]
          } else {
            lappend points [eco_centre $peer]
          }
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set place $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  set core [$block getCoreArea]
  foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [dict get $place $name] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Put each new cell in the placement region that it stands in, or else in the
# nearest one, since a level with regions keeps no rows for cells outside them
proc eco_join_regions {new_cells} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $box [lindex $groups 0]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set joined 0
  foreach name $new_cells {
    set inst [$block findInst $name]
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best {}
    set best_distance 0
    foreach entry $boxes {
      set box [lindex $entry 0]
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $inside_x $inside_y [lindex $entry 1]]
        set best_distance $distance
      }
    }
    lassign $best inside_x inside_y group
    $inst setLocation $inside_x $inside_y
    $group addInst $inst
    incr joined
  }
  puts "ECO: $joined new cells joined a placement region"
}

# Lock the start cells, so that only new and changed cells move
proc eco_lock {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Take the repairs' buffers out of the regions that the level names, as the
# release's placement does, so that they stand in the rows beside them
proc eco_release_repair_buffers {start_cells} {
  if {![info exists ::eco_repair_free_groups]} {
    return
  }
  set block [ord::get_db_block]
  foreach name $::eco_repair_free_groups {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
      error "ECO: no placement group $name"
    }
    set released 0
    foreach inst [$group getInsts] {
      if {![dict exists $start_cells [$inst getName]]
          && [regexp {^(load_slew|hold|rebuffer|split|max_length|wire)[0-9]} [$inst getName]]} {
        $group removeInst $inst
        incr released
      }
    }
    if {$released > 0} {
      puts "ECO: $released repair buffers taken out of $name"
    }
  }
}

# Legalize the new and changed cells around the start cells, which stay put
proc eco_legalize {start_cells} {
  eco_release_repair_buffers $start_cells
  set locked [eco_lock $start_cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO: legalized with [llength $locked] start cells locked"
}

# Follow a clock pin back through buffers and clock gates to its port
proc eco_clock_port {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Nearest cell of a list to a place
proc eco_nearest {cells x y} {
  set best NULL
  set best_distance 0
  foreach cell $cells {
    lassign [eco_centre $cell] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# Feed each new clock gate from the same net as the nearest gate of its clock
# port, so that it stands at the same depth of the tree. Returns gate -> model.
proc eco_clock_new_gates {gates} {
  global eco_touched
  set block [ord::get_db_block]
  set models [dict create]
  foreach entry $gates {
    lassign $entry gate clock
    if {[lindex $clock 0] ne "port"} {
      error "ECO: new clock gate [$gate getName] is not clocked from a port"
    }
    set port [lindex $clock 1]
    set peers {}
    foreach inst [$block getInsts] {
      if {$inst ne $gate && [string match ICG* [[$inst getMaster] getName]]
          && ![dict exists $::eco_new_flop_names [$inst getName]]
          && [eco_clock_port [$inst findITerm CLK]] eq $port} {
        lappend peers $inst
      }
    }
    lassign [eco_centre $gate] x y
    set model [eco_nearest $peers $x $y]
    if {$model eq "NULL"} {
      error "ECO: no clock gate on $port to model [$gate getName] on"
    }
    set feed [[$model findITerm CLK] getNet]
    [$gate findITerm CLK] connect $feed
    # Take the model's cell, which the release's tree sized. Synthesis gives
    # ICGx1: at run J's top it drove three leaf buffers with 150 ps of slew,
    # and its registers came 105 ps later than the release's latest.
    if {[$gate getMaster] ne [$model getMaster]} {
      puts "ECO: new clock gate [$gate getName] sized from [[$gate getMaster] getName] to [[$model getMaster] getName]"
      $gate swapMaster [$model getMaster]
    }
    dict set eco_touched [$feed getName] 1
    dict set models [$gate getName] $model
    puts "ECO: new clock gate [$gate getName] fed beside [$model getName]"
  }
  return $models
}

# Hang new flops on new leaf buffers beside them. Each buffer is a twin of the
# nearest leaf buffer of the flop's own clock gate or port, driven from the
# same net, so that the new flops are clocked as their neighbours are. Flops
# of a new gate take buffers like the leaves of the gate that it was modelled
# on, at most 24 flops each. Returns flop -> leaf nets of the same clock, where
# its chain neighbour is looked for.
proc eco_clock_new_flops {flops_by_root models} {
  global eco_touched
  set block [ord::get_db_block]
  set neighbours [dict create]
  set index 0
  dict for {root flops} $flops_by_root {
    set groups [dict create]
    set new_gate [expr {[lindex $root 0] eq "pin" && [dict exists $models [lindex $root 1]]}]
    if {$new_gate} {
      set model [dict get $models [lindex $root 1]]
      set leaves [register_tree_leaves [[$model findITerm GCLK] getNet]]
      set gate_net [[[$block findInst [lindex $root 1]] findITerm GCLK] getNet]
      set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
      foreach leaf $leaves {
        lassign $leaf net driver
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set master [$driver getMaster]
        }
      }
      set leaf_nets {}
      foreach leaf $leaves {
        lappend leaf_nets [lindex $leaf 0]
      }
      set sorted {}
      foreach flop $flops {
        lappend sorted [concat [list $flop] [eco_centre $flop]]
      }
      set sorted [lsort -integer -index 1 $sorted]
      for {set first 0} {$first < [llength $sorted]} {incr first $::eco_flops_per_clock_buffer} {
        set group {}
        foreach entry [lrange $sorted $first [expr {$first + $::eco_flops_per_clock_buffer - 1}]] {
          lappend group [lindex $entry 0]
        }
        dict set groups [list $gate_net $master $first] $group
      }
    } else {
      set leaves [register_tree_leaves [eco_net $root]]
      if {[llength $leaves] == 0} {
        error "ECO: no register leaf under $root"
      }
      foreach flop $flops {
        lassign [eco_centre $flop] x y
        set drivers {}
        foreach leaf $leaves {
          lappend drivers [lindex $leaf 1]
        }
        set driver [eco_nearest $drivers $x $y]
        set leaf_net [[$driver findITerm Y] getNet]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          set leaf_net [lindex [lindex $leaves [lsearch -exact $drivers $driver]] 0]
        }
        dict lappend groups [list $driver $leaf_net] $flop
      }
      # Split a leaf's new flops into groups by place. One buffer for 38 flops
      # of the fourth slice ECO gave 109 ps of clock slew against 60.
      set split [dict create]
      dict for {key group} $groups {
        set sorted {}
        foreach flop $group {
          lappend sorted [concat [list $flop] [eco_centre $flop]]
        }
        set sorted [lsort -integer -index 1 $sorted]
        for {set first 0} {$first < [llength $sorted]} {incr first $::eco_flops_per_clock_buffer} {
          set part {}
          foreach entry [lrange $sorted $first [expr {$first + $::eco_flops_per_clock_buffer - 1}]] {
            lappend part [lindex $entry 0]
          }
          dict set split [concat $key $first] $part
        }
      }
      set groups $split
    }
    dict for {key group} $groups {
      if {$new_gate} {
        lassign $key feed master
        set leaf_nets_of_group $leaf_nets
      } else {
        lassign $key driver leaf_net part
        set leaf_nets_of_group [list $leaf_net]
        # A gate or port that drives flops directly takes the new ones on the same net
        if {![string match BUF* [[$driver getMaster] getName]]} {
          foreach flop $group {
            [$flop findITerm CLK] connect $leaf_net
            dict set neighbours [$flop getName] $leaf_nets_of_group
          }
          dict set eco_touched [$leaf_net getName] 1
          continue
        }
        set feed [[$driver findITerm A] getNet]
        set master [$driver getMaster]
      }
      set buffer [odb::dbInst_create $block $master "${::eco_prefix}_clock_buffer_$index"]
      set net [odb::dbNet_create $block "${::eco_prefix}_clock_net_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach flop $group {
        [$flop findITerm CLK] connect $net
        lassign [eco_centre $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
        dict set neighbours [$flop getName] $leaf_nets_of_group
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend ::eco_clock_cells [$buffer getName]
      dict set eco_touched [$feed getName] 1
      dict set eco_touched [$net getName] 1
      puts "ECO: [llength $group] new flops on [$buffer getName] ([$master getName]) from [$feed getName]"
      incr index
    }
  }
  return $neighbours
}

# Put each new flop into the chain of its nearest neighbour on a leaf of the
# same clock, just ahead of it, and take its scan enable from that neighbour
proc eco_stitch_new_flops {neighbours} {
  global eco_touched
  set block [ord::get_db_block]
  dict for {name leaf_nets} $neighbours {
    set flop [$block findInst $name]
    set peers {}
    foreach net $leaf_nets {
      foreach term [$net getITerms] {
        set peer [$term getInst]
        if {![$term isInputSignal] || ![string match SDFH* [[$peer getMaster] getName]]
            || [dict exists $::eco_new_flop_names [$peer getName]]} {
          continue
        }
        set scan_in [[$peer findITerm SI] getNet]
        if {$scan_in eq "NULL"} {
          continue
        }
        # Never part a synchronizer's first stage from its second
        set behind_first_stage 0
        foreach source [$scan_in getITerms] {
          if {[$source isOutputSignal] && [string match *first_stage* [[$source getInst] getName]]} {
            set behind_first_stage 1
          }
        }
        if {!$behind_first_stage} {
          lappend peers $peer
        }
      }
    }
    lassign [eco_centre $flop] x y
    set best [eco_nearest $peers $x $y]
    if {$best eq "NULL"} {
      error "ECO: no scan flop beside $name to stitch it to"
    }
    set scan_in [[$best findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $scan_in
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $output
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    foreach net [list $scan_in $output [[$best findITerm SE] getNet]] {
      dict set eco_touched [$net getName] 1
    }
  }
}

# Take the wires off the touched nets, so that the router lays them again
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Each net's pins, to find the nets that a repair changed
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach term [$net getITerms] {
      lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Drive the new cells' inputs on a register's output from a buffer beside the
# register, one buffer a net, so that the register's own paths see one small
# extra load in place of the new cones' wires. Returns the new buffers.
proc eco_isolate_loads {pattern new_cells master_name} {
  global eco_touched
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set new [dict create]
  foreach name $new_cells {
    dict set new $name 1
  }
  set buffers {}
  foreach inst [$block getInsts] {
    # The database keeps the netlist's escapes in names
    set plain [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $plain] || [dict exists $new [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [dict exists $new [[$load getInst] getName]]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set index [llength $buffers]
      set buffer [odb::dbInst_create $block $master "${::eco_prefix}_isolation_buffer_$index"]
      set output [odb::dbNet_create $block "${::eco_prefix}_isolation_net_$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set eco_touched [$net getName] 1
      dict set eco_touched [$output getName] 1
      lappend buffers [$buffer getName]
    }
  }
  return $buffers
}

# Start cells that stand elsewhere than in the release, fill and decap aside
proc eco_moved_cells {start_cells} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] place master
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* $master]
        || [string match FILLER* $master]} {
      continue
    }
    if {$place ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  return $moved
}

# Drive the patch's cells' inputs on a start cell's output from a buffer
# beside that cell, wherever the start cell's old loads now miss the setup
# target, or its new loads miss it behind a slow edge. Only the start cell's own paths are slowed by the new loads, and a
# start cell may be neither resized nor moved, so the repairs cannot mend them.
# The repairs' own buffers are never counted as new loads: buffering those put
# a line of buffers on old paths in the seventh slice ECO.
proc eco_isolate_slow_loads {start_cells patch_cells master_name target_ps slow_slew_ps} {
  global eco_touched
  set block [ord::get_db_block]
  set patch [dict create]
  foreach name $patch_cells {
    dict set patch $name 1
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set buffers {}
  set checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver NULL
    set loads {}
    set old_loads {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal] && [dict exists $patch [$inst getName]]} {
        lappend loads $term
      } elseif {[$term isInputSignal]} {
        lappend old_loads $term
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    # A net whose new loads are one buffer of an earlier round is done: a second
    # buffer in line only adds its delay
    if {[llength $loads] == 1 && [string match "${::eco_prefix}_load_buffer_*" [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![dict exists $start_cells [$driver_inst getName]] || [[$driver_inst getMaster] isBlock]} {
      continue
    }
    incr checked

    # Judge the net by the slack of its old loads and ports alone, since the
    # new logic behind the patch's loads is repaired on its own
    set slack INF
    foreach term $old_loads {
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {[llength $pin] != 1} {
        error "ECO: the timer finds no pin [[$term getInst] getName]/[[$term getMTerm] getName]"
      }
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    foreach bterm [$net getBTerms] {
      set port [get_ports -quiet [$bterm getName]]
      if {[llength $port] != 1} {
        error "ECO: the timer finds no port [$bterm getName]"
      }
      set port_slack [get_property $port slack_max]
      if {$port_slack ne "INF" && ($slack eq "INF" || $port_slack < $slack)} {
        set slack $port_slack
      }
    }
    # Or by the patch's loads, where the start cell drives them slowly
    if {$slack eq "INF" || $slack >= $target_ps} {
      set driver_pin [get_pins "[$driver_inst getName]/[[$driver getMTerm] getName]"]
      set patch_slack INF
      foreach term $loads {
        set pin_slack [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slack_max]
        if {$pin_slack ne "INF" && ($patch_slack eq "INF" || $pin_slack < $patch_slack)} {
          set patch_slack $pin_slack
        }
      }
      if {$patch_slack eq "INF" || $patch_slack >= $target_ps
          || [get_property $driver_pin slew_max] < $slow_slew_ps} {
        continue
      }
      set slack $patch_slack
    }
    set index [llength $buffers]
    set name "${::eco_prefix}_load_buffer_$index"
    while {[$block findInst $name] ne "NULL"} {
      incr index
      set name "${::eco_prefix}_load_buffer_$index"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${::eco_prefix}_load_net_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lassign [$driver_inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$driver_inst getGroup] ne "NULL"} {
      [$driver_inst getGroup] addInst $buffer
    }
    dict set eco_touched [$net getName] 1
    dict set eco_touched [$output getName] 1
    lappend buffers $name
    puts [format "ECO: %s takes the new loads of %s (%.1f ps)" $name [$net getName] $slack]
  }
  puts "ECO: [llength $buffers] of $checked start-cell nets with new loads buffered"
  return $buffers
}

# Give the new flops' scan enables buffers of their own, at most group_size
# flops each, fed from the enable net of the neighbour that each was stitched
# beside. Hung straight on those nets, the fifth slice ECO left 57 enable pins
# over the slew limit, which the repairs do not see with the enable held.
# Each buffer stands beside that net's driver, so that the release's net only
# gains a short stub: placed among its flops, the fifth top ECO's buffers put
# three enable pins of the release over the limit.
proc eco_buffer_new_enables {master_name group_size} {
  global eco_touched
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set by_net [dict create]
  dict for {name unused} $::eco_new_flop_names {
    set flop [$block findInst $name]
    set enable [$flop findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      continue
    }
    dict lappend by_net [[$enable getNet] getName] $flop
  }
  set buffers {}
  dict for {net_name flops} $by_net {
    set net [$block findNet $net_name]
    set sorted {}
    foreach flop $flops {
      lappend sorted [concat [list $flop] [eco_centre $flop]]
    }
    set sorted [lsort -integer -index 1 $sorted]
    for {set first 0} {$first < [llength $sorted]} {incr first $group_size} {
      set index [llength $buffers]
      set buffer [odb::dbInst_create $block $master "${::eco_prefix}_enable_buffer_$index"]
      set output [odb::dbNet_create $block "${::eco_prefix}_enable_net_$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set x 0
      set y 0
      set group [lrange $sorted $first [expr {$first + $group_size - 1}]]
      foreach entry $group {
        lassign $entry flop flop_x flop_y
        set pin [$flop findITerm SE]
        $pin disconnect
        $pin connect $output
        incr x $flop_x
        incr y $flop_y
      }
      set driver NULL
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver ne "NULL"} {
        $buffer setLocation {*}[$driver getLocation]
        if {[$driver getGroup] ne "NULL"} {
          [$driver getGroup] addInst $buffer
        }
      } else {
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      }
      $buffer setPlacementStatus PLACED
      dict set eco_touched $net_name 1
      dict set eco_touched [$output getName] 1
      lappend buffers [$buffer getName]
    }
    puts "ECO: [llength $flops] new scan enables on $net_name behind [expr {([llength $flops] + $group_size - 1) / $group_size}] buffers"
  }
  return $buffers
}

# Nets of the release's scan-enable trees: every net that reaches a scan
# enable pin, alone or through buffers and inverters. The functional
# constraints hold the enable, so the repairs see no slew on these nets and
# only their lengths: in the fourth top ECO they put weak buffers behind the
# release's strong ones, and sign-off found 19 enable pins over the slew limit.
proc eco_scan_enable_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [string match "${::eco_prefix}_enable_net_*" [$net getName]]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SE"} {
        dict set found [$net getName] 1
        lappend queue $net
        break
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL" && ![dict exists $found [$input getName]]} {
        dict set found [$input getName] 1
        lappend queue $input
      }
    }
  }
  return [dict keys $found]
}

# Scan-enable nets whose loads see more than limit_ps of slew once the
# enable's case analysis is lifted. The route can lengthen a held net: the
# sixth top ECO's router took one release enable net from 205.5 to 211.8 um,
# and its far buffer went 3.2 ps over the limit at sign-off.
proc eco_slow_enable_nets {enable_nets limit_ps} {
  set block [ord::get_db_block]
  set enable [get_ports scan_en]
  unset_case_analysis $enable
  set slow {}
  foreach name $enable_nets {
    set net [$block findNet $name]
    set worst 0.0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
      if {$slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $limit_ps} {
      lappend slow $name
      puts [format "ECO: scan-enable net %s at %.1f ps of slew" $name $worst]
    }
  }
  set_case_analysis 0 $enable
  return $slow
}

# Cut each slow net by strong buffers in a line from its driver to the centre
# of its loads, about every 80 um and at least once, as the release's top did
# for its own enable wires. repair_design does not cut a routed net for length
# alone: on the seventh top ECO it took one enable net from 336 to 393 ps. A
# buffer that lands in a placement region joins that region's group.
proc eco_split_slow_wires {net_names name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    set driver NULL
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[$term isInputSignal]} {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$driver eq "NULL" || [llength $pins] == 0} {
      continue
    }
    set lx [expr {$sum_x / [llength $pins]}]
    set ly [expr {$sum_y / [llength $pins]}]
    lassign [[$driver getInst] getLocation] dx dy
    set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    set pieces [expr {max(2, int(ceil($length / 80.0)))}]
    set loads $pins
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
      set x [expr {($dx + ($lx - $dx) * $piece / double($pieces)) / $dbu}]
      set y [expr {($dy + ($ly - $dy) * $piece / double($pieces)) / $dbu}]
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name ${::eco_prefix}_$name -net_name ${::eco_prefix}_$name]
      set inst [$block findInst [get_full_name $buffer]]
      lassign [$inst getLocation] bx by
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$bx >= [$box xMin] && $bx < [$box xMax] && $by >= [$box yMin] && $by < [$box yMax]
              && [llength [$region getGroups]] > 0 && [$inst getGroup] eq "NULL"} {
            [lindex [$region getGroups] 0] addInst $inst
          }
        }
      }
      lappend buffers [$inst getName]
      set loads [list [$inst getName]/A]
    }
    puts [format "ECO: %d loads of %s on a %.0f um wire split into %d pieces" \
      [llength $pins] $net_name $length $pieces]
  }
  return $buffers
}

# Nets of the pins over their slew limit on the extracted wires
proc eco_slew_violator_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> inst_name term_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "ECO: no cell $inst_name of a slew violation"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# Count the slew and load misses that the repairs may mend. Misses on the
# release's scan-enable nets, which the repairs hold, are left to the cuts
# after the repair rounds.
proc eco_repairable_misses {} {
  set held [dict create]
  foreach name [eco_scan_enable_nets] {
    dict set held $name 1
  }
  set count [sta::max_capacitance_violation_count]
  foreach name [eco_slew_violator_nets] {
    if {![dict exists $held $name]} {
      incr count
    }
  }
  return $count
}

# Take out the rows whose names match, keeping what recreates them. The
# release's top gives the south halo's row positions back as empty rows, with
# no rail or tap, after its fill; filled again by the ECO, they held 61 fill
# cells on no tap and with cut-off rails in run H.
proc eco_take_rows {pattern} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    if {![string match $pattern [$row getName]]} {
      continue
    }
    lassign [$row getOrigin] x y
    lappend rows [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
  puts "ECO: [llength $rows] rows named $pattern taken out"
  return $rows
}

# Put back the rows that eco_take_rows took out
proc eco_restore_rows {rows} {
  set block [ord::get_db_block]
  foreach row $rows {
    lassign $row name site x y orient count spacing
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $spacing
  }
}
