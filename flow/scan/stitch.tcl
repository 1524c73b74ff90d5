# Scan chain stitching

# The level's script sets scan_chains, one {scan_in scan_out clock_port} a chain,
# before it sources this file on a placed design.

set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the flop that a synchronizer's first stage feeds, through at most one buffer or inverter
proc second_stage_of {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 2} {incr hop} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [$term getInst] ne $flop} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      return $inst
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      return NULL
    }
    set net [$output getNet]
  }
  return NULL
}

# Order flops from the south up the west half of their group and back down the east half
proc order_by_location {flops} {
  set keyed {}
  foreach flop $flops {
    lappend keyed [concat [list $flop] [inst_centre $flop]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lsort -integer -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $keyed $half end]]
  set ordered {}
  foreach entry [concat $west $east] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Group the scan flops by the clock port that drives them
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend flops_by_clock $clock $inst
  }
}

# Pair each synchronizer's first stage with its second stage
set followers [dict create]
foreach flops [dict values $flops_by_clock] {
  foreach flop $flops {
    if {[string match *first_stage* [$flop getName]]} {
      set second [second_stage_of $flop]
      if {$second eq "NULL"} {
        error "no second stage found for [$flop getName]"
      }
      dict set followers $flop $second
    }
  }
}
set led [dict values $followers]

# Cut each clock's flops into stripes by x, one chain a stripe, west to east
set chains_by_clock [dict create]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  dict lappend chains_by_clock $clock $chain
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    error "flops on $clock have no chain"
  }
}

set stitched 0
dict for {clock chains} $chains_by_clock {
  set free {}
  foreach flop [dict get $flops_by_clock $clock] {
    if {$flop ni $led} {
      lappend free [concat [list $flop] [inst_centre $flop]]
    }
  }
  set free [lsort -integer -index 1 $free]
  set count [llength $chains]
  set size [expr {([llength $free] + $count - 1) / $count}]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] scan_in scan_out
    set stripe {}
    foreach entry [lrange $free [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
      lappend stripe [lindex $entry 0]
    }

    # Put every second stage right behind its first stage, so that no chain ends on one
    set order {}
    foreach flop [order_by_location $stripe] {
      lappend order $flop
      if {[dict exists $followers $flop]} {
        lappend order [dict get $followers $flop]
      }
    }

    # Wire scan_in through the chain to scan_out
    set in_port [$block findBTerm $scan_in]
    set out_port [$block findBTerm $scan_out]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no port $scan_in or $scan_out"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $scan_in]
      $in_port connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $net
      }
    }

    # Take scan_out off its tie cell and onto the last flop
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set readers 0
      foreach term [$old_net getITerms] {
        if {[$term isInputSignal]} {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach term [$old_net getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_port connect $net
    puts "scan chain $scan_in -> $scan_out on $clock: [llength $order] flops"
    incr stitched [llength $order]
  }
}

# Check that every scan flop is on a chain
set total 0
foreach flops [dict values $flops_by_clock] {
  incr total [llength $flops]
}
if {$stitched != $total} {
  error "stitched $stitched of $total scan flops"
}

# Drive scan_en through a tree of buffers, at most this many loads a buffer
proc split_by_location {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [inst_centre [$term getInst]] x y
    lappend keyed [list $term $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set keyed [lsort -integer -index 1 $keyed]
  } else {
    set keyed [lsort -integer -index 2 $keyed]
  }
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 0]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 0]
  }
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

# Gather every scan enable pin, taking out buffers that earlier repairs put on the net
proc enable_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      set inner [$output getNet]
      lappend loads {*}[enable_loads $inner]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $inner
    } else {
      lappend loads $term
    }
  }
  return $loads
}

set enable_net [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets [$enable_net getName]]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
# Give a buffer up to 24 enables, and a buffer above them up to 8 buffers,
# since those lie spread over the level and their wires are long: with 24 a
# level, the slice's 14 second-level buffers hung on its pin at 0.46 ns of slew.
set fanout_limit 24
set upper_limit 8
set sinks [enable_loads $enable_net]
foreach term $sinks {
  set pin [[$term getMTerm] getName]
  if {$pin ne "SE" && !($pin eq "scan_en" && [[[$term getInst] getMaster] isBlock])} {
    error "scan_en reaches [[$term getInst] getName]/[[$term getMTerm] getName] ([[[$term getInst] getMaster] getName]), not a scan enable"
  }
  $term disconnect
}
set buffers 0
set tree_level 0
while {[llength $sinks] > ($tree_level == 0 ? $fanout_limit : $upper_limit)} {
  set next {}
  foreach group [split_by_location $sinks [expr {$tree_level == 0 ? $fanout_limit : $upper_limit}]] {
    set x 0
    set y 0
    foreach term $group {
      lassign [inst_centre [$term getInst]] term_x term_y
      incr x $term_x
      incr y $term_y
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${tree_level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_tree_${tree_level}_$buffers"]
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set sinks $next
  incr tree_level
}
foreach term $sinks {
  $term connect $enable_net
}

# Keep later repairs from taking the tree apart
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts "scan_en tree: $buffers buffers in $tree_level levels"
