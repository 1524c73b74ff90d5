# Netlist of a stitched layout

set database $::env(CHECKS_DATABASE)
set netlist $::env(CHECKS_NETLIST)
if {![file isfile $database]} {
  puts "no layout database at $database"
  exit 1
}

# Write the netlist from the database
read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "wrote $netlist from $database"
