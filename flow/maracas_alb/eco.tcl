# Top ECO on the routed database

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route.tcl
load_clocked_stage route
set_routing_layers -signal M2-M7 -clock M4-M7

# Time the routed design on extracted wires
extract_corners {slow fast}
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "routed: setup WNS %.1f ps (slow), hold WNS %.1f ps (fast)" $setup_slack $hold_slack]

# Repair and reroute only where the extracted timing fails. Slew and load are
# repaired only where a limit is broken and without margins, since a slew
# repair with margins rebuffered an occupancy input from 14 to 74 ps short.
# Setup is repaired to 12 ps, and the outputs on the south edge 20 ps more for
# the repair only. Flat timing read the slices' output paths 20 ps worse than
# their timing views do (dec_port[6], -5.0 ps flat against +15.0 ps here),
# since slice 0's registers are clocked up to 54 ps after the mean arrival
# that the views give every slice register.
set setup_margin 12
set south_outputs [get_ports {dec_valid* dec_port* dec_group* dec_err* hdr_ready* scan_out*}]
set core [at_mean_arrival clk]
set_output_delay {*}$core -max 470 $south_outputs
set setup_slack [worst_slack -max -corner slow]
if {$setup_slack < $setup_margin || $hold_slack < 0} {
  remove_fillers
  global_route -start_incremental
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 5
  detailed_placement
  global_route -end_incremental
  detailed_route -verbose 1
  fill_rows
  extract_corners {slow fast}
}
set_output_delay {*}$core -max 450 $south_outputs

# Repair the scan enable tree's slew on the extracted wires, with its case
# analysis and the hold on its nets lifted. The functional constraints hide
# its slew, and sign-off found two of its routed nets at up to 470 ps against
# 320, and after one round of repair two pins at 353 ps.
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
set tree_slew [sta::max_slew_violation_count]
puts "scan_en: $tree_slew pins over their slew limit with the case analysis lifted"
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match load_slew* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Split the long wire into each group of load pins that share a net by
# buffers in a line from the net's driver to the group's centre, about every
# 80 um, so that a net gains one buffer load for the whole group. The routed
# nets that broke the limit are two-pin wires of 180 to 200 um down the
# spine, from a buffer in the north strip to one in the south strip (378 ps
# on 203 um of M4), and branches of about 90 um to the scan enables of a
# filter's registers; repair_design does not cut a routed net for length
# alone. A buffer for each enable pin of such a branch loaded its net with up
# to 17 buffer inputs and put those inputs over the limit in turn.
proc split_long_wires {pin_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin_name $pin_names {
    lassign [split $pin_name /] inst_name term_name
    set load [[$block findInst $inst_name] findITerm $term_name]
    dict lappend groups [[$load getNet] getName] $pin_name
  }

  set split 0
  dict for {net_name pins} $groups {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }

    # Find the centre of the group's load cells
    set sum_x 0.0
    set sum_y 0.0
    foreach pin_name $pins {
      lassign [[$block findInst [lindex [split $pin_name /] 0]] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set lx [expr {$sum_x / [llength $pins]}]
    set ly [expr {$sum_y / [llength $pins]}]
    lassign [[$driver getInst] getLocation] dx dy
    set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    set pieces [expr {int(ceil($length / 80.0))}]
    if {$pieces < 2} {
      continue
    }

    # From the loads back to the driver, each new buffer drives the one before
    set loads $pins
    for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
      set x [expr {($dx + ($lx - $dx) * $piece / double($pieces)) / $dbu}]
      set y [expr {($dy + ($ly - $dy) * $piece / double($pieces)) / $dbu}]
      set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $loads] \
        -location [list $x $y] -buffer_name scan_en_split -net_name scan_en_split]
      set loads [list [[$block findInst [get_full_name $buffer]] getName]/A]
    }
    puts [format "scan_en: %d pins of %s on a %.0f um wire split into %d pieces" \
      [llength $pins] $net_name $length $pieces]
    incr split [llength $pins]
  }
  return $split
}

# Pins over the slew limit, from the report of violators
proc slew_violators {} {
  set pins {}
  with_output_to_variable report { report_check_types -max_slew -violators }
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The nets and buffers of the scan enable tree, from the port through every
# buffer and inverter to the flops' enables
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set insts [dict create]
  set front [list [[$block findBTerm scan_en] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set insts [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return [list $nets $insts]
}

# In up to three rounds: split the long wires into pins over the limit, and
# route the changes again. repair_design runs only where a pin over the limit
# has no long wire: on the global route's estimate it found 89 pins over the
# limit where extraction found 5, and its 149 buffers brought new wires of
# 177 to 189 um into load buffers at the south strip.
for {set round 1} {$round <= 3 && $tree_slew > 0} {incr round} {
  set violators [slew_violators]
  remove_fillers
  global_route -start_incremental
  set split [split_long_wires $violators]
  puts "scan_en: $split of [llength $violators] pins over the limit had their wires split in round $round"
  # Repair the rest on the tree alone. With the case analysis lifted,
  # repair_design also buffered 168 functional nets, occupancy inputs among
  # them, and left the top 68 ps short of setup.
  if {$split < [llength $violators]} {
    lassign [scan_enable_tree] tree_nets tree_insts
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $tree_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    foreach inst [$block getInsts] {
      if {![$inst isDoNotTouch] && ![dict exists $tree_insts [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    repair_design
    foreach object $held {
      $object setDoNotTouch 0
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -verbose 1
  if {[router_markers $results/eco.drc.rpt] > 0} {
    mend_router_markers
  }
  fill_rows

  # Extraction stops on a short, so route the nets of any marker left again
  for {set pass 1} {$pass <= 2 && [router_markers $results/eco.drc.rpt] > 0} {incr pass} {
    reroute_marker_nets $results/eco.drc.rpt
  }
  extract_corners {slow fast}
  set tree_slew [sta::max_slew_violation_count]
  puts "scan_en: $tree_slew pins over their slew limit after round $round"
  if {$tree_slew > 0} {
    report_check_types -max_slew -violators
  }
}
set_case_analysis 0 $enable_port

# Mend the markers that the router left, where wiring alone can
if {[router_markers $results/eco.drc.rpt] > 0} {
  mend_router_markers
}
set violations [router_markers $results/eco.drc.rpt]

write_stage_summary eco [list router_violations $violations \
  setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
  hold_wns_ps [format %.1f [worst_slack -min -corner fast]]]
save_stage eco
