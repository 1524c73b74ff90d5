# Netlist of a layout stage

set database $::env(LAYOUT_DATABASE)
set netlist $::env(LAYOUT_NETLIST)
if {![file isfile $database]} {
  puts "no layout database at $database"
  exit 1
}
read_db $database

# Leave out cells without signal pins (taps, fill, decap), which have no
# logic and no Liberty view, so the equivalence check would refuse them
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr dropped
  }
}
puts "leaving out $dropped cells without signal pins"

# Write the netlist
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist from $database"
