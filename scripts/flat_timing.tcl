# Flat timing of the block, one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
file mkdir $report_dir
set report $report_dir/$corner.$mode.rpt
set summary $report_dir/$corner.$mode.summary
file delete -force $report $summary $report_dir/$corner.$mode.worst
set started [clock seconds]
if {[info exists ::env(FLAT_THREADS)]} {
  set_thread_count $::env(FLAT_THREADS)
}

proc say {text} {
  puts "flat timing $::corner $::mode: $text"
  flush stdout
}

# Stop on any input that is missing or empty
proc need_file {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    puts "FLAT TIMING FAIL: no $what at '$path'"
    exit 1
  }
}
set top_netlist $::env(FLAT_TOP_NETLIST)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
set sdc $::env(FLAT_SDC)
need_file $top_netlist "top netlist"
need_file $block_netlist "slice netlist"
need_file $top_spef "top SPEF"
need_file $block_spef "slice SPEF"
need_file $sdc "$mode constraints"
foreach {what path} [list "top netlist" $top_netlist "slice netlist" $block_netlist \
                       "top SPEF" $top_spef "slice SPEF" $block_spef] {
  say "$what $path, written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]"
}

# Read the cells and macros of the corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  need_file $lef LEF
  read_lef $lef
}
set libs $::env(FLAT_LIBS)
foreach lib $libs {
  need_file $lib Liberty
  read_liberty $lib
}
say "read [llength $libs] Liberty files"

# Link the top with each slice copy as the slice's own netlist
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier maracas_alb
set instances $::env(FLAT_INSTANCES)
set cells [llength [get_cells -hierarchical *]]
say "linked maracas_alb over [llength $instances] slices, $cells instances"
foreach instance $instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    puts "FLAT TIMING FAIL: $instance holds no cells after linking, so it was not read as the slice's netlist"
    exit 1
  }
}

# Annotate each slice copy and the top
foreach instance $instances {
  read_spef -path $instance $block_spef
  say "read $block_spef under $instance"
}
read_spef $top_spef
say "read $top_spef"

# Apply the mode's constraints to the built clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Give the slices' SRAMs the 10% derate of their typical-only views, as the
# slice's own constraints do, since the top's constraints name only its own SRAM.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# List the drivers without parasitics and those with loads off their resistors
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set section ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $listing "\n"] {
  if {[regexp {^Found\s+(\d+)\s+(unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    lappend counts $count
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq "unannotated"} {
    lappend unannotated [string trim $line]
  } elseif {$section eq "partially unannotated"} {
    lappend partial [string trim $line]
  } else {
    puts "FLAT TIMING FAIL: unreadable line of the annotation report: $line"
    exit 1
  }
}
if {$counts ne [list [llength $unannotated] [llength $partial]]} {
  puts "FLAT TIMING FAIL: the annotation report counts $counts drivers but lists\
    [llength $unannotated] and [llength $partial]"
  exit 1
}

# Drivers whose net has no load need no parasitics (unused adder outputs, for one)
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return -1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}
set missing {}
foreach name $unannotated {
  if {[load_count $name] != 0} {
    lappend missing $name
  }
}
say "drivers without parasitics: [llength $unannotated], [llength $missing] of them with loads;\
  drivers with loads off their resistors: [llength $partial]"
foreach name [lrange [concat $missing $partial] 0 9] {
  say "  not fully annotated: $name"
}
set unannotated [llength $missing]
set partial [llength $partial]

# Time setup and hold
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count $path_count -fields {slew capacitance fanout} \
  -digits 1 > $report
report_checks -path_delay min -group_path_count $path_count -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report

set line [format "corner=%s mode=%s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f unannotated=%d partial=%d seconds=%d" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $partial [expr {[clock seconds] - $started}]]
set out [open $summary w]
puts $out $line
close $out
puts $line

# Keep the worst paths of each kind for the summary
set worst $report_dir/$corner.$mode.worst
report_checks -path_delay max -group_path_count 2 -digits 1 > $worst
report_checks -path_delay min -group_path_count 2 -digits 1 >> $worst

if {$setup_wns < 0 || $hold_wns < 0 || $unannotated > 0 || $partial > 0} {
  puts "FLAT TIMING FAIL: $corner $mode, report in $report"
  exit 1
}
puts "FLAT TIMING PASS: $corner $mode"
