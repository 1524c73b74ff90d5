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

# Early and late rising arrival at a register clock pin, in ps
proc register_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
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

  # In shift mode, move each reference pin that lies behind a clock gate to the
  # ungated register of its clock whose early and late arrivals are nearest.
  # The mode holds the gates' test enable at 1, and OpenSTA then passes no clock
  # through them, so a port delay that refers to a gated register would
  # constrain nothing there.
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
    set target [register_arrival $pin]
    set best ""
    foreach candidate [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $candidate]
      if {[dict exists $gated $name] || [get_property [$candidate instance] is_macro]} {
        continue
      }
      set arrival [register_arrival $name]
      if {$arrival eq ""} {
        continue
      }
      set gap [expr {max(abs([lindex $arrival 0] - [lindex $target 0]), abs([lindex $arrival 1] - [lindex $target 1]))}]
      if {$best eq "" || $gap < $distance} {
        set best $name
        set best_arrival $arrival
        set distance $gap
      }
    }
    if {$best eq ""} {
      error "no ungated register of $clock to refer port delays to"
    }
    dict set moves $pin $best
    puts $record [format "%s %s %s %.3f" $clock $pin $best $distance]
    puts [format "reference pin %s (%s ps) moved to %s (%s ps)" $pin [join $target :] $best [join $best_arrival :]]
  }
  close $record

  # Give the file a title and the units of its numbers, and drop the lines that
  # name the session's tool and library files
  set out [open $output w]
  puts $out "# $level $mode constraints, port delays resolved on the final layout"
  set mapping {}
  dict for {pin target} $moves {
    puts $out "# Port delays refer to $target in place of $pin, which lies behind a clock gate"
    lappend mapping "{$pin}" "{$target}"
  }
  puts $out "set_units -time ps -capacitance fF"
  foreach line [split [string trimright [string map $mapping $text] "\n"] "\n"] {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    puts $out $line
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
