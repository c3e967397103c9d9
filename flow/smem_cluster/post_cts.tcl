# -----------------------------------------------------------------------------
# post_cts.tcl : forwarded clock, then budgets and repair on the built tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Forwarded clock
# -----------------------------------------------------------------------------
# core_clk_out leaves from the tree's leaf at the memory fabric port
# registers, through one buffer in the spine below its pin, so that the fabric
# sees the clock at the latency of the registers that launch and capture its
# data, plus that buffer and a wire over lane 1 as long as the data's. The
# tree builder left the port behind its port buffer on the root net.
source [file join [file dirname [info script]] geometry.tcl]
set frame [cluster_geometry]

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
set pin_box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_x [expr {max([to_dbu [expr {[dict get $frame fabric_x0] + 1.0}]],
                        min([to_dbu [expr {[dict get $frame fabric_x1] - 2.0}]],
                            ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
$driver setLocation $buffer_x [expr {[to_dbu [dict get $frame spine_top]] - 3 * $row_height}]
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
# Memory fabric inputs
# -----------------------------------------------------------------------------
# core_clk_out reaches its pin after the port registers' leaf, so the inputs'
# hold slack is large (68 ps at the fast corner after global routing). The
# repair after global routing still counted them as short of its hold margin
# and put one to four buffers on each of them, which took up to 100 ps of
# setup at the slow corner. Their nets are held from repair until global
# routing ends.
source [file join [file dirname [info script]] fabric_inputs.tcl]
utl::info FLW 963 "[hold_fabric_inputs 1] memory fabric input nets held from repair."

# -----------------------------------------------------------------------------
# Request port registers
# -----------------------------------------------------------------------------
# mem_req_ready is timed from core_clk_out at its pin, which the registers
# that take it lead by about 86 ps at the slow corner, and it selects the next
# request for 48 of them. Their clock gets one more buffer on each leaf, so
# that they capture later. The request outputs that they launch keep over
# 130 ps of setup, and hold repair below mends the paths into them.
set ready_leaves [dict create]
foreach path [find_timing_paths -path_delay max -from [get_ports mem_req_ready] -group_path_count 1000 -endpoint_path_count 1] {
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  dict lappend ready_leaves [[$clock_pin getNet] getName] [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]
}
if {![dict size $ready_leaves]} {
  utl::error FLW 965 "No register takes mem_req_ready."
}
set ready_count 0
dict for {leaf_name clock_pins} $ready_leaves {
  insert_buffer -net $leaf_name -load_pins [get_pins $clock_pins] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name request_clock -net_name request_clock
  incr ready_count [llength $clock_pins]
}
utl::info FLW 966 "$ready_count request port registers on [dict size $ready_leaves] delayed leaves."

# -----------------------------------------------------------------------------
# Budgets on the built tree, setup and hold repair
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common post_cts.tcl]

# -----------------------------------------------------------------------------
# Port and PLL input buffers
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] port_buffers.tcl]
