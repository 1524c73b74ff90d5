# Hand-off constraints of one mode

source [file dirname [info script]]/setup.tcl
set views $::env(VIEWS_DIR)
set mode $::env(HANDOFF_MODE)
set spef $views/${level}_slow.spef

# Load the slow corner alone with its extracted parasitics. With several corners
# in one session, the timer mixes them in the latency of a reference pin.
read_corners slow
read_db $results/final.odb
read_spef $spef

# Read the project's constraints as after the clock tree. Each port delay then
# takes as its reference pin the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Early and late rising arrival of a clock at a pin or port, in ps
proc clock_arrival {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  with_output_to_variable text [list report_arrival -digits 3 $object]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# Clock path of a pin as its driving pins from the clock port down, kept per
# driver because the registers of one leaf share it
set ::clock_paths {}
proc clock_path {name} {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return [list [get_full_name [get_ports -of_objects $net]]]
  }
  set driver_name [get_full_name $driver]
  if {![dict exists $::clock_paths $driver_name]} {
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$input eq ""} {
      set input [get_pins -quiet -of_objects $cell -filter "name == A"]
    }
    if {[llength $input] != 1} {
      error "the clock path of $name stops at [get_full_name $cell]"
    }
    dict set ::clock_paths $driver_name [concat [clock_path [get_full_name $input]] [list $driver_name]]
  }
  return [dict get $::clock_paths $driver_name]
}

# Late minus early arrival at the last pin that two clock paths share. The
# timer gives it back to a path launched on one and checked on the other.
set ::shared {}
proc shared_pessimism {first second} {
  set common ""
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return 0.0
  }
  if {![dict exists $::shared $common]} {
    lassign [clock_arrival $common] early late
    dict set ::shared $common [expr {$late - $early}]
  }
  return [dict get $::shared $common]
}

# Write them resolved, unless this session reads a written file back
if {[info exists ::env(HANDOFF_OUTPUT)]} {
  set output $::env(HANDOFF_OUTPUT)
  set written $output.written
  write_sdc -no_timestamp -digits 3 $written
  puts "wrote $written"

  # Find the register clock pins that lie behind a clock gate
  set gated {}
  set gate_outputs [get_pins -hierarchical -filter "direction == output" */GCLK]
  if {[llength $gate_outputs]} {
    foreach pin [get_fanout -from $gate_outputs -endpoints_only -trace_arcs all] {
      dict set gated [get_full_name $pin] 1
    }
  }

  # In shift mode, move each reference pin that lies behind a clock gate to an
  # ungated register of its clock. The mode holds the gates' test enable at 1,
  # and OpenSTA then passes no clock through them, so a port delay that refers
  # to a gated register would constrain nothing there. Every delay then carries
  # the difference of the two pins' early and late arrivals. An output's check
  # also gets back the pessimism of the clock path shared by its launching
  # register and the reference pin, and an ungated register parts from that
  # path elsewhere than the gated one, so each output delay carries that
  # difference too. The offsets hold at this corner only, so the register
  # whose largest offset is least is picked.
  set in [open $written]
  set text [read $in]
  close $in
  set moves {}
  set record [open $::env(HANDOFF_REFERENCE) w]
  foreach {line clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {$mode ne "shift" || [dict exists $moves $pin] || ![dict exists $gated $pin]} {
      continue
    }
    set target [clock_arrival $pin]
    set target_path [clock_path $pin]

    # Group the outputs that refer to the pin by the clock paths of their
    # launching registers
    set outputs {}
    foreach delay [split $text "\n"] {
      if {[string first "-reference_pin \[get_pins {$pin}\]" $delay] >= 0 &&
          [regexp {^set_output_delay .*\[get_ports \{([^\}]+)\}\]$} $delay -> port]} {
        dict set outputs $port 1
      }
    }
    set groups {}
    set launch_paths {}
    foreach port [dict keys $outputs] {
      set leaves {}
      foreach start [get_fanin -to [get_ports $port] -startpoints_only -trace_arcs all] {
        set name [get_full_name $start]
        if {[get_pins -quiet $name] ne ""} {
          set path [clock_path $name]
          dict set leaves [lindex $path end] $path
        }
      }
      dict lappend groups [lsort [dict keys $leaves]] $port
      foreach {leaf path} $leaves {
        dict set launch_paths $leaf $path
      }
    }

    # Score each ungated register by its largest offset. The shared-path
    # difference of a group is taken at its largest, which times an output
    # launched from several leaves no looser than the project's constraints.
    set best ""
    foreach candidate [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $candidate]
      if {[dict exists $gated $name] || [get_property [$candidate instance] is_macro]} {
        continue
      }
      set arrival [clock_arrival $name]
      if {$arrival eq ""} {
        continue
      }
      set path [clock_path $name]
      set early [expr {[lindex $target 0] - [lindex $arrival 0]}]
      set late [expr {[lindex $target 1] - [lindex $arrival 1]}]
      set size [expr {max(abs($early), abs($late))}]
      set spread 0.0
      set shares {}
      dict for {leaves ports} $groups {
        set differences {}
        foreach leaf $leaves {
          set launch_path [dict get $launch_paths $leaf]
          lappend differences [expr {[shared_pessimism $launch_path $path] - [shared_pessimism $launch_path $target_path]}]
        }
        set share 0.0
        if {[llength $differences]} {
          set share [tcl::mathfunc::max {*}$differences]
          set spread [expr {max($spread, $share - [tcl::mathfunc::min {*}$differences])}]
        }
        set size [expr {max($size, abs($early - $share), abs($late + $share))}]
        foreach port $ports {
          dict set shares $port [format %.3f $share]
        }
      }
      if {$best eq "" || $size < $best_size} {
        set best $name
        set best_arrival $arrival
        set best_size $size
        set best_spread $spread
        set best_shares $shares
        set offset [list [format %.3f $early] [format %.3f $late]]
      }
    }
    if {$best eq ""} {
      error "no ungated register of $clock to refer port delays to"
    }
    dict set moves $pin [list $best {*}$offset $best_shares]
    set largest 0.0
    if {[dict size $best_shares]} {
      set largest [tcl::mathfunc::max {*}[dict values $best_shares]]
    }
    puts $record [format "%s %s %s %.3f" $clock $pin $best $best_spread]
    puts [format "reference pin %s (%s ps) moved to %s (%s ps), delays offset by %s ps, outputs by up to %.3f ps more for the shared clock path, %d outputs in %d groups, within %.3f ps in each group" \
      $pin [join $target :] $best [join $best_arrival :] [join $offset :] $largest [dict size $outputs] [dict size $groups] $best_spread]
  }
  close $record

  # Give the file a title and the units of its numbers, and drop the lines that
  # name the session's tool and library files
  set out [open $output w]
  puts $out "# $level $mode constraints, port delays resolved on the final layout"
  dict for {pin move} $moves {
    lassign $move target early late
    puts $out "# Port delays refer to $target in place of $pin, which lies behind a clock gate."
    puts $out "# They carry the difference of the two pins' early and late arrivals ($early and $late ps),"
    puts $out "# and each output delay also the difference in the clock path that its launching registers share with each pin."
  }
  puts $out "set_units -time ps -capacitance fF"
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {![regexp {^(set_(input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{\S+\}\])(.*-reference_pin \[get_pins \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\])$} \
        $line -> command direction value clock rest pin port] || ![dict exists $moves $pin]} {
      puts $out $line
      continue
    }

    # Move the delay to the new pin, with the offsets of its side
    lassign [dict get $moves $pin] target early late shares
    set share 0.0
    if {[dict exists $shares $port]} {
      set share [dict get $shares $port]
    }
    set rest [string map [list "{$pin}" "{$target}"] $rest]
    if {[string match "* -clock_fall*" $rest]} {
      error "a port delay on the falling edge refers to the moved pin $pin: $line"
    }
    set sides [regexp -all -inline -- {-max|-min} $rest]
    if {![llength $sides]} {
      set sides {-max -min}
      if {![string match "* -add_delay*" $rest]} {
        set rest " -add_delay$rest"
      }
    } else {
      set rest [string map {" -max" "" " -min" ""} $rest]
    }
    foreach side $sides {
      set delay [dict get [list input,-max [expr {$value + $late}] input,-min [expr {$value + $early}] \
        output,-max [expr {$value - $early + $share}] output,-min [expr {$value - $late - $share}]] $direction,$side]
      puts $out [format "%s %.3f %s %s%s" $command $delay $clock $side $rest]
    }
  }
  close $out
  file delete $written
  puts "wrote $output"
}

# Record the worst endpoint of each path group, which a read-back of the
# written file must give again. Read the parasitics once more first, since the
# timer leaves out port loads that were set after them.
read_spef $spef
set slack_file $::env(HANDOFF_SLACK)
set record [open $slack_file w]
set scopes [list all {} inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
foreach side {max min} {
  foreach {scope options} $scopes {
    with_output_to_variable text \
      [list report_checks -path_delay $side {*}$options -format end -digits 2]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
        puts $record "$scope $side $endpoint $slack"
      }
    }
  }
}
close $record
puts "wrote $slack_file"
