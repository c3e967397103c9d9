# -----------------------------------------------------------------------------
# post_cts.tcl : forwarded clock, then budgets and repair on the built tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Forwarded clock
# -----------------------------------------------------------------------------
# core_clk_out leaves from the tree's leaf at the memory fabric port registers,
# through one buffer next to its pin, so that the fabric sees the clock at the
# latency of the registers that launch and capture its data. The tree builder
# left the port behind its port buffer on the root net.
set port     [$block findBTerm core_clk_out]
set port_net [$port getNet]
set root     $port_net
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
$port disconnect
if {$port_buffer ne ""} {
  set root [[$port_buffer findITerm A] getNet]
  odb::dbInst_destroy $port_buffer
  odb::dbNet_destroy $port_net
}

set leaves [dict create]
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getName] ne "mem_port" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict incr leaves [$clock_net getName]
}
if {![dict size $leaves]} {
  utl::error FLW 960 "No memory fabric port register in the region mem_port."
}
set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
set leaf [$block findNet $leaf_name]
if {$leaf eq $root} {
  utl::error FLW 961 "The port registers hang on the clock root; the tree was not built."
}

$root rename core_clk
set out_net [odb::dbNet_create $block core_clk_out]
$out_net setSigType CLOCK
$port connect $out_net

set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] core_clk_out_buffer]
[$driver findITerm A] connect $leaf
[$driver findITerm Y] connect $out_net
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set core_box [$block getCoreArea]
$driver setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[$core_box yMax] - 3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$driver setPlacementStatus PLACED
global_connect
utl::info FLW 962 "core_clk_out driven from $leaf_name, which clocks [dict get $leaves $leaf_name] port registers."

# -----------------------------------------------------------------------------
# Nets held by test mode
# -----------------------------------------------------------------------------
# Repair leaves nets that case analysis holds constant, yet sign-off limits
# their slew in every mode. Their drivers are sized and buffered here with
# test mode free, before the constraints are read again.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design

# -----------------------------------------------------------------------------
# Budgets on the built tree, setup and hold repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common post_cts.tcl]
