# Static IR of the routed top with the slices' current spread

set_thread_count $::env(IR_THREADS)
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
set out $::env(IR_OUT)
file mkdir $out

# Read the taps of this net
set taps {}
set file [open $::env(IR_TAPS)]
gets $file header
if {$header ne "tap\tnet\tinstance\tsite\tx_um\ty_low_um\ty_high_um\tpower_w"} {
  error "unexpected header in $::env(IR_TAPS): $header"
}
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] tap tap_net instance site x low high watts
  if {$tap_net eq $net_name} {
    lappend taps [list $tap $instance $x $low $high $watts]
  }
}
close $file
if {[llength $taps] == 0} {
  error "no taps of $net_name in $::env(IR_TAPS)"
}
set slice_power [dict create]
foreach tap $taps {
  lassign $tap name instance x low high watts
  if {![dict exists $slice_power $instance]} {
    dict set slice_power $instance 0.0
  }
  dict set slice_power $instance [expr {[dict get $slice_power $instance] + $watts}]
}
dict for {instance watts} $slice_power {
  puts [format "%s: %.3f mW of slice cells on %s" $instance [expr {$watts * 1e3}] $net_name]
}

# Give each layer the kit's resistance in ohms a square or a cut, M8 and M9
# as M7 since the kit leaves them out
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Make some layers almost ideal, to find which part of the grid carries the
# drop; never for a run that is judged
set ideal [expr {[info exists ::env(IR_IDEAL_LAYERS)] ? $::env(IR_IDEAL_LAYERS) : ""}]
foreach layer $ideal {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "IR_IDEAL_LAYERS names $layer, which the kit has not"
  }
  $tech_layer setResistance [expr {[$tech_layer getResistance] * 1e-3}]
}
if {[llength $ideal] > 0} {
  puts "layers at a thousandth of their resistance: $ideal"
}

# Take the top's own cells at the power of the top's sign-off run
set top_power [dict create]
set file [open $::env(IR_TOP_POWER)]
gets $file header
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set top_power [lindex $fields 0] [lindex $fields end]
}
close $file
set own 0
set own_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $slice_power $name] || ![dict exists $top_power $name]} {
    continue
  }
  set watts [dict get $top_power $name]
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set own_watts [expr {$own_watts + $watts}]
    incr own
  }
}
puts [format "top's own cells: %d with power, %.3f mW" $own [expr {$own_watts * 1e3}]]

set mode $::env(IR_SLICE_CURRENT)
if {$mode eq "lumped"} {
  # Give each slice its whole power at its own pins, as sign-off does
  dict for {instance watts} $slice_power {
    set_pdnsim_inst_power -inst $instance -power $watts
  }
} elseif {$mode eq "spread"} {
  # Put each slice's own grid above M4 (its M5 columns, M6 rows and the vias
  # between them) into the top on this net, and take the slice's pins off
  # it. The rows are then tied to each other only through the slice's M5
  # columns, with their real resistance, instead of at the single pin node.
  # The slice's drop below its M6 rows is in the slice's own sign-off run.
  set vias [dict create]
  set file [open $::env(IR_GRID_VIAS)]
  gets $file header
  if {$header ne "via\tbottom\tcut\ttop\tcut_x\tcut_y\tspacing_x\tspacing_y\tbottom_x\tbottom_y\ttop_x\ttop_y\trows\tcolumns"} {
    error "unexpected header in $::env(IR_GRID_VIAS): $header"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name bottom cut top cut_x cut_y spacing_x spacing_y \
      bottom_x bottom_y top_x top_y rows columns
    set via [odb::dbVia_create $block slice_$name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    $params setXCutSize $cut_x
    $params setYCutSize $cut_y
    $params setXCutSpacing $spacing_x
    $params setYCutSpacing $spacing_y
    $params setXBottomEnclosure $bottom_x
    $params setYBottomEnclosure $bottom_y
    $params setXTopEnclosure $top_x
    $params setYTopEnclosure $top_y
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
    dict set vias $name $via
  }
  close $file

  set rows [dict create]
  set wires [dict create]
  set counts [dict create]
  set file [open $::env(IR_GRID)]
  gets $file header
  if {$header ne "instance\tnet\tkind\tname\tx1\ty1\tx2\ty2"} {
    error "unexpected header in $::env(IR_GRID): $header"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] instance grid_net kind name x1 y1 x2 y2
    if {$grid_net ne $net_name} {
      continue
    }
    if {![dict exists $slice_power $instance]} {
      error "grid shape of $instance, which has no taps"
    }
    if {![dict exists $wires $instance]} {
      dict set wires $instance [odb::dbSWire_create $net ROUTED]
      dict set counts $instance {wire 0 via 0}
    }
    set wire [dict get $wires $instance]
    if {$kind eq "wire"} {
      set layer [$tech findLayer $name]
      odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 STRIPE
      set box [[$block findInst $instance] getBBox]
      if {$name eq "M6" && $x2 - $x1 > [$box getDX] / 2} {
        dict lappend rows $instance [list $x1 $y1 $x2 $y2]
      }
    } elseif {$kind eq "via" && [dict exists $vias $name]} {
      odb::dbSBox_create $wire [dict get $vias $name] $x1 $y1 STRIPE
    } else {
      error "grid shape $kind $name of $instance is not read"
    }
    dict with counts $instance {
      incr $kind
    }
  }
  close $file
  dict for {instance watts} $slice_power {
    if {![dict exists $counts $instance] || ![dict exists $rows $instance]} {
      error "no grid shapes or M6 rows of $net_name in $instance"
    }
    [[$block findInst $instance] findITerm $net_name] disconnect
    puts "$instance ([[$block findInst $instance] getOrient]): [dict get $counts $instance wire] wires,\
      [dict get $counts $instance via] vias and [llength [dict get $rows $instance]] M6 rows of the slice's $net_name grid"
  }
} elseif {$mode eq "tied"} {
  # Keep each slice's M6 pins and its one pin node, which ties every row at
  # the slice's middle, to measure what that tie alone does
  set rows [dict create]
  dict for {instance watts} $slice_power {
    set inst [$block findInst $instance]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set iterm [$inst findITerm $net_name]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M6"} {
          continue
        }
        if {$orient eq "R0"} {
          set x1 [expr {[$box xMin] + [$shape xMin]}]
          set x2 [expr {[$box xMin] + [$shape xMax]}]
        } elseif {$orient eq "MY"} {
          set x1 [expr {[$box xMin] + $width - [$shape xMax]}]
          set x2 [expr {[$box xMin] + $width - [$shape xMin]}]
        } else {
          error "$instance is placed $orient, only R0 and MY are read"
        }
        set y1 [expr {[$box yMin] + [$shape yMin]}]
        set y2 [expr {[$box yMin] + [$shape yMax]}]
        if {$x2 - $x1 > [$box getDX] / 2} {
          dict lappend rows $instance [list $x1 $y1 $x2 $y2]
        }
      }
    }
    puts "$instance ($orient): [llength [dict get $rows $instance]] M6 rows of $net_name"
  }
} else {
  error "IR_SLICE_CURRENT is $mode, not spread, tied or lumped"
}

if {$mode in {spread tied}} {
  # Make a tap cell whose one pin is a piece of a row
  set first [lindex $taps 0]
  set tap_width 0.1
  set tap_height [expr {[lindex $first 4] - [lindex $first 3]}]
  set lef [open $out/ir_tap_$net_name.lef w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "MACRO ir_tap_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $tap_width BY $tap_height ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq {VSS} ? {GROUND} : {POWER}}] ;"
  puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 $tap_width $tap_height ;\n    END\n  END $net_name"
  puts $lef "END ir_tap_$net_name\nEND LIBRARY"
  close $lef
  read_lef $out/ir_tap_$net_name.lef
  set master [[ord::get_db] findMaster ir_tap_$net_name]

  # Place a tap at every M5 to M6 via of the slices, each inside its row
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  set tap_watts 0.0
  foreach tap $taps {
    lassign $tap name instance x low high watts
    set x1 [expr {round(($x - $tap_width / 2) * $dbu)}]
    set y1 [expr {round($low * $dbu)}]
    set y2 [expr {$y1 + [$master getHeight]}]
    set inside 0
    foreach row [dict get $rows $instance] {
      lassign $row row_x1 row_y1 row_x2 row_y2
      if {$y1 >= $row_y1 && $y2 <= $row_y2 && $x1 >= $row_x1 && $x1 + [$master getWidth] <= $row_x2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      error "tap $name at ($x, $low) lies on no M6 row of $net_name in $instance"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x1 $y1
    $inst setPlacementStatus PLACED
    [$inst findITerm $net_name] connect $net
    if {$watts > 0} {
      set_pdnsim_inst_power -inst $name -power $watts
      set tap_watts [expr {$tap_watts + $watts}]
    }
    incr placed
  }
  puts [format "%d taps on the slices' %s rows, %.3f mW" $placed $net_name [expr {$tap_watts * 1e3}]]
}

# Feed the net at the bump points of the sign-off configuration only, each a
# square as wide as the M9 strap under it
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
}
set pin [odb::dbBPin_create $port]
set points [open $::env(IR_SOURCES)]
set count 0
foreach line [split [read $points] "\n"] {
  if {[regexp "^sources\\.$net_name = (.*)" $line -> list]} {
    foreach point [regexp -all -inline {\["M9", [-0-9.]+, [-0-9.]+\]} $list] {
      regexp {"M9", ([-0-9.]+), ([-0-9.]+)} $point -> x y
      odb::dbBox_create $pin [$tech findLayer M9] [ord::microns_to_dbu [expr {$x - 1.0}]] \
        [ord::microns_to_dbu [expr {$y - 1.0}]] [ord::microns_to_dbu [expr {$x + 1.0}]] \
        [ord::microns_to_dbu [expr {$y + 1.0}]]
      incr count
    }
  }
}
close $points
if {$count == 0} {
  error "no bump points of $net_name in $::env(IR_SOURCES)"
}
$pin setPlacementStatus FIRM
puts "$net_name: $count bump points"

# Probe the grid above chosen cells with pins of no current on M5 to M9,
# each on the nearest shape of this net, to read the drop at every level
set probe_cells [expr {[info exists ::env(IR_PROBE_CELLS)] ? $::env(IR_PROBE_CELLS) : ""}]
set probe_layers {M5 M6 M7 M8 M9}
set probe_size 20
if {[llength $probe_cells] > 0} {
  foreach layer $probe_layers {
    set lef [open $out/ir_probe_${net_name}_$layer.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    puts $lef "MACRO ir_probe_${net_name}_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.02 BY 0.02 ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq {VSS} ? {GROUND} : {POWER}}] ;"
    puts $lef "    PORT\n      LAYER $layer ;\n        RECT 0 0 0.02 0.02 ;\n    END\n  END $net_name"
    puts $lef "END ir_probe_${net_name}_$layer\nEND LIBRARY"
    close $lef
    read_lef $out/ir_probe_${net_name}_$layer.lef
  }
}
foreach cell $probe_cells {
  set cell_inst [$block findInst $cell]
  if {$cell_inst eq "NULL"} {
    error "IR_PROBE_CELLS names $cell, which the top has not"
  }
  set box [$cell_inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach layer $probe_layers {
    set best ""
    set best_distance 1e12
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} {
          continue
        }
        set x [expr {min(max($centre_x, [$sbox xMin] + $probe_size), [$sbox xMax] - 2 * $probe_size)}]
        set y [expr {min(max($centre_y, [$sbox yMin] + $probe_size), [$sbox yMax] - 2 * $probe_size)}]
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "no $layer shape of $net_name to probe above $cell"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ir_probe_${net_name}_$layer] \
      ir_probe_${cell}_$layer]
    $inst setLocation {*}$best
    $inst setPlacementStatus PLACED
    [$inst findITerm $net_name] connect $net
  }
}

# Solve at the typical corner's supply
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

# Print the drop at each probe, from the cell up to M9
if {[llength $probe_cells] > 0} {
  set voltages [dict create]
  set file [open $out/$net_name.voltage.csv]
  while {[gets $file line] >= 0} {
    set fields [split $line ","]
    dict set voltages [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
  }
  close $file
  foreach cell $probe_cells {
    set row "probe $net_name $cell:"
    foreach {label name} [concat [list cell $cell] [concat {*}[lmap layer $probe_layers {
        list $layer ir_probe_${cell}_$layer}]]] {
      set volts [dict get $voltages $name]
      set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
      append row [format " %s %.3f%%" $label [expr {100 * $drop / 0.7}]]
    }
    puts $row
  }
}
puts "IR SPREAD DONE $net_name $mode"
