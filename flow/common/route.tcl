# Routing helpers

# Take the router's own wiring check and repair from the tool folder
source $::env(ROUTE_HOOKS)

# Open a stage behind the clock tree. The SDC must see the built tree, so that
# its port budgets count from the registers' mean arrival.
proc load_clocked_stage {stage {corners {slow fast}}} {
  set ::clock_tree_built 1
  load_stage $stage $corners
  set_propagated_clock [all_clocks]
}

# Fill the rows, with decap cells where they fit and plain fillers in the rest.
# Each threshold voltage needs fillers of its own implant.
proc fill_rows {} {
  set masters {}
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L SL} {
      lappend masters ${size}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
  check_placement -verbose
}

# Extract the routed wires and give the timer each corner's parasitics
proc extract_corners {corners} {
  global results
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/extracted.spef
  foreach corner $corners {
    read_spef -corner $corner $results/extracted.spef
  }
}

# Write one line of figures for the run table, and keep it beside the stage
proc write_stage_summary {stage fields} {
  global results
  set line "$stage:"
  foreach {name value} $fields {
    append line " $name=$value"
  }
  puts $line
  set summary [open $results/$stage.summary.txt w]
  puts $summary $line
  close $summary
}

# Count the router's markers on the routed wires
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  return [detailed_route_num_drvs]
}

# Repair what the extracted wires show on a routed design, slew and load first,
# then route the changed nets again: fillers out, repair, legalize, reroute,
# fillers back
proc repair_routed {hold_margin} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -verbose 1
  fill_rows
}

# Route again, from scratch, the signal nets of every marker in a router
# report that the marker repair left; returns the number of nets rerouted
proc reroute_marker_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(\S+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names $name
          }
        }
      }
    }
  }
  close $file
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return 0
  }
  puts "router markers left on [llength $names] nets, routed again: $names"
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1
  fill_rows
  return [llength $names]
}

# Route again the nets whose wiring closes a loop, which the router does not
# count as a marker; returns the number of nets rerouted
proc mend_wiring_loops {} {
  with_output_to_variable report { check_routed_wiring -verbose }
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^Loop (\S+) } $line -> name]} {
      lappend names $name
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return 0
  }
  puts "wiring loops on [llength $names] nets, routed again: $names"
  remove_fillers
  global_route -start_incremental
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1
  fill_rows
  return [llength $names]
}
