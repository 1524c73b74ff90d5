# Session setup

set flow_dir [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
set results $::env(RESULTS)
file mkdir $results

set_thread_count $::env(PNR_THREADS)

# Read the technology and the cells
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read the timing views of each corner
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wire values and the cells that repairs may use
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Open the saved database of an earlier stage
proc load_stage {stage {corners {slow fast}}} {
  global results
  read_corners $corners
  read_db $results/$stage.odb
  read_sdc $::env(SDC_FUNC)
  set_wire_values
}

# Open an earlier stage from its DEF on the views read above. A database
# keeps the block views that it was made with, so a stage that must take a
# block's newer views starts from the DEF.
proc load_stage_def {stage {corners {slow fast}}} {
  global results
  read_corners $corners
  read_def $results/$stage.def
  read_sdc $::env(SDC_FUNC)
  set_wire_values
}

# Save a stage's database and its DEF
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  puts "saved $results/$stage.odb"
}

# Report setup at the slow corner and hold at the fast one
proc report_stage_timing {stage} {
  global results
  set report $results/$stage.timing.rpt
  report_checks -corner slow -path_delay max -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -corner fast -path_delay min -group_path_count 3 \
    -digits 1 >> $report
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps (fast)" \
    $stage [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast]]
  puts $line
  set summary [open $results/$stage.timing.txt w]
  puts $summary $line
  close $summary
}
