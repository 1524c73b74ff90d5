# Clock insertion, skew and clock-path slew

# One corner and one mode a session. CLOCK_NETLISTS holds the level's netlist
# and those of its hardened blocks, CLOCK_SPEFS holds INSTANCE=FILE pairs (an
# empty instance for the level itself), so that the tree is timed flat from
# the level's clock ports to every sink inside its blocks.

set design $::env(CLOCK_DESIGN)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set label "$design $mode $corner"

# Read the cells, the netlists and each level's parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(CLOCK_MACRO_LEFS)] {
  read_lef $lef
}
define_corners $corner
foreach lib $::env(CLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design
foreach entry $::env(CLOCK_SPEFS) {
  lassign [split $entry =] instance spef
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Find the slew limit on clock paths, if the constraints set one
set slew_limit ""
set in [open $sdc]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.eE+-]+)\s.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}
close $in

# Take the OCV derates off, so that arrivals are the tree's own delays
unset_timing_derate

# Collect the sinks of each clock: register clock pins, and the clock pins of
# memories, which are the cells outside the standard-cell library
set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "clock_report $label: FAIL, no clock sinks found"
  exit 1
}

# Measure each clock's insertion from its port and its skew
set failed 0
set by_clock [dict create]
dict for {name pin} $sinks {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    puts "clock_report $label: FAIL, no rising clock arrival at $name"
    incr failed
    continue
  }
  dict lappend by_clock $clock [list $late $name]
}
set report [open $::env(CLOCK_REPORT) w]
dict for {clock entries} $by_clock {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict PASS
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failed
  }
  set line [format "clock_report %s %s: %d sinks, insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f): %s" \
    $label $clock [llength $entries] $earliest $latest $insertion_limit $skew $skew_limit $verdict]
  puts $line
  puts $report $line
  puts $report "  earliest $earliest_pin"
  puts $report "  latest   $latest_pin"
}

# Hold every pin of the clock trees to the slew limit, where there is one
if {$slew_limit eq ""} {
  set line "clock_report $label: the constraints set no slew limit on clock paths"
} else {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach inst [get_cells -hierarchical *] {
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        incr over
      }
    }
  }
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  if {$over} {
    incr failed
  }
  set line [format "clock_report %s: clock-path slew up to %.1f ps at %s, %d pins over the limit of %s ps: %s" \
    $label $worst $worst_pin $over $slew_limit $verdict]
}
puts $line
puts $report $line
close $report

if {$failed} {
  puts "clock_report $label: FAIL"
  exit 1
}
puts "clock_report $label: PASS"
