# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable's net, made if nothing reads the port yet
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each flop by the scan flop of the same drive, keeping its name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# Stop where a flop has no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential]
      && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flops are scan flops, SE on [$enable_net getName]"
