# -----------------------------------------------------------------------------
# write_netlist.tcl : netlist of a saved layout stage
# -----------------------------------------------------------------------------
foreach name {NETLIST_ODB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  netlist  $name is not set"
    exit 2
  }
}
if {![file readable $::env(NETLIST_ODB)]} {
  puts "FAIL  netlist  cannot read $::env(NETLIST_ODB)"
  exit 2
}

read_db $::env(NETLIST_ODB)
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
puts "netlist $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
