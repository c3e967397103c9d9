# -----------------------------------------------------------------------------
# eco1.tcl : change order 1 on the released routed top
# -----------------------------------------------------------------------------
# Run in the flow's environment with ECO_START (the released routed database),
# ECO_SPEF (the sign-off's extraction folder), ECO_EDITS (the generated cone
# edits) and ECO_REPORT. Writes RESULTS_DIR/5_route.odb for the flow's finish.

set block_name smem_cluster
set report_file $::env(ECO_REPORT)
set report [open $report_file w]

proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# -----------------------------------------------------------------------------
# Libraries of both corners, the released database, constraints, extraction
# -----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/SS.spef
read_spef -corner fast $::env(ECO_SPEF)/FF.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

note "start $::env(ECO_START)"
note [format "start cells %d, nets %d" [llength [$block getInsts]] [llength [$block getNets]]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
note "before: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (sign-off extraction, both corners)"

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
# Nets of the new netlist map to nets of the database: a start net is the
# output of a register, macro pin or port that both designs hold, and every
# other net is new. Cells and nets of the change are listed as they are made.
set net_map [dict create]
set new_cells {}
set touched_nets [dict create]

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc start_pin_net {netlist_net inst_name pin} {
  global net_map block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "The released database has no instance $inst_name."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 1002 "No net on $inst_name/$pin."
  }
  dict set net_map $netlist_net [$iterm getNet]
}

# An input port's net feeds one pin buffer, and its loads hang on the
# buffer's output, so new loads join there too.
proc start_port_net {port_name} {
  global net_map block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1003 "No port $port_name."
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  dict set net_map $port_name $net
}

proc add_instance {name master_name} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1004 "No cell $master_name."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1005 "Instance $name exists already."
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  return $inst
}

# New registers become scan flip-flops, as scan_swap.tcl makes them. Those
# with an asynchronous clear have no scan twin and stay off the chains.
proc add_register {name master_name} {
  set name [string map {[ \\[ ] \\]} $name]
  if {[regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    set master_name SDFHx$drive$suffix
  }
  add_instance $name $master_name
}

proc add_cell {name master_name} {
  add_instance $name $master_name
}

proc join_pin {inst_name pin netlist_net} {
  global net_map block
  if {![dict exists $net_map $netlist_net]} {
    dict set net_map $netlist_net [odb::dbNet_create $block eco1_net$netlist_net]
  }
  set net [dict get $net_map $netlist_net]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1006 "No pin $pin on $inst_name."
  }
  $iterm connect $net
  touch $net
}

source $::env(ECO_EDITS)
set cone_cells [llength $new_cells]

# -----------------------------------------------------------------------------
# Read data of PLL_EVENTS, ORed into the released drivers of ahb_hrdata
# -----------------------------------------------------------------------------
# The registers offer QN only, so the select is active low and each field bit
# joins its port through a NOR2 and an OR2 behind the released driver. The
# select is formed beside the address registers, which stand by the output
# buffers, and the NOR2 and OR2 of each bit beside its buffer, so that the
# field registers' wires are off the path from data_valid.
proc register_qn {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1007 "No register $name."
  }
  return [[$inst findITerm QN] getNet]
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

proc wire_cell {inst pins} {
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# Word 0x00D of a read data phase: data_word = 0000001101, data_valid high,
# data_write low
set word_qn {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend word_qn [register_qn "u_ahb_regs.data_word\[$bit\]\$_DFFE_PP_"]
}
set valid_qn [register_qn {u_ahb_regs.data_valid$_DFF_P_}]
set placed_by_hand [dict create]
proc place_by_hand {inst anchor} {
  global placed_by_hand
  dict set placed_by_hand [$inst getName] $anchor
}

# data_valid stands far from the address registers, and a buffer beside it
# drives the new branch so that the register's own loads keep their slew.
set valid_far [new_net eco1_read_valid_net]
set valid_buffer [add_cell eco1_read_valid BUFx4_ASAP7_75t_R]
wire_cell $valid_buffer [dict create A $valid_qn Y $valid_far]
place_by_hand $valid_buffer [$block findInst {u_ahb_regs.data_valid$_DFF_P_}]
set valid_qn $valid_far
set write_qn [register_qn {u_ahb_regs.data_write$_DFFE_PP_}]

set high_zero [new_net eco1_read_high_zero_net]
set word_register [$block findInst {u_ahb_regs.data_word[5]$_DFFE_PP_}]
set cell [add_cell eco1_read_high AND4x1_ASAP7_75t_R]
wire_cell $cell [dict create \
  A [lindex $word_qn 9] B [lindex $word_qn 8] C [lindex $word_qn 7] D [lindex $word_qn 6] Y $high_zero]
place_by_hand $cell $word_register
set low_match [new_net eco1_read_low_match_net]
set cell [add_cell eco1_read_low AND4x1_ASAP7_75t_R]
wire_cell $cell [dict create \
  A [lindex $word_qn 5] B [lindex $word_qn 4] C [lindex $word_qn 1] D $write_qn Y $low_match]
place_by_hand $cell $word_register
set ones_match [new_net eco1_read_ones_match_net]
set cell [add_cell eco1_read_ones NOR4xp75_ASAP7_75t_R]
wire_cell $cell [dict create \
  A $valid_qn B [lindex $word_qn 3] C [lindex $word_qn 2] D [lindex $word_qn 0] Y $ones_match]
place_by_hand $cell $word_register
set select_n [new_net eco1_read_select_n_net]
set cell [add_cell eco1_read_select NAND3x2_ASAP7_75t_R]
wire_cell $cell [dict create \
  A $high_zero B $low_match C $ones_match Y $select_n]
place_by_hand $cell $word_register

set read_bits [dict create \
  0 {u_ahb_regs.lock_lost$_DFFE_PP_} \
  4 {u_ahb_regs.loss_count[0]$_DFF_P_} \
  5 {u_ahb_regs.loss_count[1]$_DFF_P_} \
  6 {u_ahb_regs.loss_count[2]$_DFF_P_} \
  7 {u_ahb_regs.loss_count[3]$_DFF_P_}]
# The OR goes in front of the port's output buffer, which keeps driving the pin.
set hrdata_drivers {}
dict for {bit register} $read_bits {
  set port [$block findBTerm "ahb_hrdata\[$bit\]"]
  set driver NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 1008 "ahb_hrdata\[$bit\] is not driven by an output buffer."
  }
  set buffer_input [[$driver getInst] findITerm A]
  set released_net [$buffer_input getNet]
  lappend hrdata_drivers [[$driver getInst] getName]
  touch $released_net
  $buffer_input disconnect
  set merged [new_net eco1_hrdata_${bit}_net]
  $buffer_input connect $merged
  set field [new_net eco1_hrdata_field_${bit}_net]
  set cell [add_cell eco1_hrdata_field_$bit NOR2x1_ASAP7_75t_R]
  wire_cell $cell [dict create A $select_n B [register_qn $register] Y $field]
  place_by_hand $cell [$driver getInst]
  set cell [add_cell eco1_hrdata_$bit OR2x2_ASAP7_75t_R]
  wire_cell $cell [dict create A $released_net B $field Y $merged]
  place_by_hand $cell [$driver getInst]
}
note "read data ORed in front of the output buffers [join $hrdata_drivers {, }]"

# -----------------------------------------------------------------------------
# Clock and scan of the new registers
# -----------------------------------------------------------------------------
# Each new register takes the clock leaf and scan enable of the nearest
# fabric-clock register of chain 18. The scan registers are put into the chain
# in front of that register, so the chain stays on one clock and ends where it
# did.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

set reference_clock [[[$block findInst {u_ahb_regs.data_valid$_DFF_P_}] findITerm CLK] getNet]
# Chain 18 in order, from its scan input to its scan output, through the
# buffers and inverter pairs that repair put on the links
proc next_scan_flop {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend buffers $inst
    }
  }
  if {$depth < 8} {
    foreach buffer $buffers {
      set next [next_scan_flop [[$buffer findITerm Y] getNet] [expr {$depth + 1}]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

set chain {}
set link [next_scan_flop [[$block findBTerm {scan_in[18]}] getNet]]
while {$link ne "NULL"} {
  set flop [$link getInst]
  lappend chain $flop
  set link [next_scan_flop [[$flop findITerm QN] getNet]]
}
if {[llength $chain] < 2} {
  utl::error FLW 1009 "Chain 18 could not be traced from scan_in\[18\]."
}
note "chain 18 traced: [llength $chain] flip-flops"

# -----------------------------------------------------------------------------
# Places of the new cells, from the cells that they connect to
# -----------------------------------------------------------------------------
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] > 40 || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set target [dict create]
dict for {name anchor} $placed_by_hand {
  if {[dict exists $start_cells [$anchor getName]]} {
    dict set target $name [centre $anchor]
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $placed_by_hand [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        if {[dict exists $start_cells [$other getName]]} {
          lassign [centre $other] x y
        } elseif {[dict exists $target [$other getName]]} {
          lassign [dict get $target [$other getName]] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# A cell placed by hand stands beside its anchor, or at the anchor's place
# once that is a new register.
dict for {name anchor} $placed_by_hand {
  if {![dict exists $start_cells [$anchor getName]]} {
    dict set target $name [dict get $target [$anchor getName]]
  }
}
foreach inst $new_cells {
  if {![dict exists $target [$inst getName]]} {
    utl::error FLW 1010 "No place found for [$inst getName]."
  }
}

# -----------------------------------------------------------------------------
# Stitching and clocks
# -----------------------------------------------------------------------------
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set scan_new {}
set clocked_new {}
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_new $inst
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    lappend clocked_new $inst
  }
}

foreach inst $clocked_new {
  set here [dict get $target [$inst getName]]
  set best [lindex $chain 0]
  foreach flop $chain {
    if {[distance [centre $flop] $here] < [distance [centre $best] $here]} {
      set best $flop
    }
  }
  set clock [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
}

# The chain is opened in front of the register nearest the new scan
# registers' centre, and they join it there in a path from that point.
set sum_x 0
set sum_y 0
foreach inst $scan_new {
  lassign [dict get $target [$inst getName]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / [llength $scan_new]}] [expr {$sum_y / [llength $scan_new]}]]
set after [lindex $chain 1]
foreach flop [lrange $chain 1 end] {
  if {[distance [centre $flop] $middle] < [distance [centre $after] $middle]} {
    set after $flop
  }
}
set scan_pin [$after findITerm SI]
set scan_net [$scan_pin getNet]
set enable_net [[$after findITerm SE] getNet]
$scan_pin disconnect
touch $scan_net

set here [centre $after]
set remaining $scan_new
set order {}
while {[llength $remaining]} {
  set nearest [lindex $remaining 0]
  foreach inst $remaining {
    if {[distance [dict get $target [$inst getName]] $here] > [distance [dict get $target [$nearest getName]] $here]} {
      set nearest $inst
    }
  }
  lappend order $nearest
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
}

# A synchronizer's first stage feeds its second stage alone, so the second
# stage follows it on the chain.
set paired {}
foreach inst $order {
  if {[string match *.stage2\$* [$inst getName]]} {
    continue
  }
  lappend paired $inst
  if {[regexp {^(.*\.)stage1(\$.*)$} [$inst getName] -> prefix suffix]} {
    foreach other $order {
      if {[$other getName] eq "${prefix}stage2$suffix"} {
        lappend paired $other
      }
    }
  }
}
if {[llength $paired] != [llength $order]} {
  utl::error FLW 1013 "A second synchronizer stage has no first stage among the new registers."
}
set order $paired
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect $enable_net
  touch $enable_net
  set scan_net [[$inst findITerm QN] getNet]
  touch $scan_net
}
$scan_pin connect $scan_net
note "chain 18 takes [llength $order] registers in front of [$after getName]: [llength $chain] + [llength $order] flip-flops"

# -----------------------------------------------------------------------------
# Legal places in the fill
# -----------------------------------------------------------------------------
# Every free site of the routed top holds a fill or decap cell. Each new cell
# takes the run of abutting fill cells nearest its place that is wide enough,
# and what it leaves of the run is filled again, so that no start cell but
# the fill under the new cells moves or goes.
set rows [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] [$row getOrient]
}
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y cells} $fill_by_row {
  dict set fill_by_row $y [lsort -integer -index 0 $cells]
}

# Fill masters by width in sites, widest first
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width}] $name]
}

proc best_window {x y width} {
  global fill_by_row row_height
  set best {}
  for {set step 0} {$step <= 40} {incr step} {
    foreach row_y [lsort -unique [list [expr {$y - $step * $row_height}] [expr {$y + $step * $row_height}]]] {
      if {![dict exists $fill_by_row $row_y]} {
        continue
      }
      set cells [dict get $fill_by_row $row_y]
      set count [llength $cells]
      for {set first 0} {$first < $count} {incr first} {
        set left [lindex $cells $first 0]
        set right [lindex $cells $first 1]
        set last $first
        while {$right - $left < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $right} {
          incr last
          set right [lindex $cells $last 1]
        }
        if {$right - $left < $width} {
          continue
        }
        # A cell that fills its window exactly leaves no new fill cell.
        set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y) + ($right - $left > $width ? 2000 : 0)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $first $last $left $right]
        }
      }
    }
    if {[llength $best] && [lindex $best 0] < ($step + 1) * $row_height} {
      break
    }
  }
  return $best
}

set removed_fill {}
set added_fill {}
set fill_index 0
proc refill {row_y left right orient flavour} {
  global fill_masters site_width db block added_fill fill_index
  set sites [expr {($right - $left) / $site_width}]
  set x $left
  set made {}
  foreach entry $fill_masters {
    lassign $entry size name
    while {$sites >= $size} {
      set inst [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_$flavour] ECO1_FILL_[incr fill_index]]
      $inst setOrient $orient
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      lappend added_fill $inst
      lappend made [list $x [expr {$x + $size * $site_width}] $inst]
      set x [expr {$x + $size * $site_width}]
      incr sites -$size
    }
  }
  return $made
}

# Widest cells first, so that the narrow ones take the gaps left
set by_width {}
foreach inst $new_cells {
  lappend by_width [list [[$inst getMaster] getWidth] $inst]
}
foreach entry [lsort -integer -decreasing -index 0 $by_width] {
  set inst [lindex $entry 1]
  set width [lindex $entry 0]
  lassign [dict get $target [$inst getName]] x y
  set y [expr {$first_row + round(($y - $row_height / 2.0 - $first_row) / $row_height) * $row_height}]
  set window [best_window $x $y $width]
  if {![llength $window]} {
    utl::error FLW 1011 "No fill wide enough near [$inst getName]."
  }
  lassign $window cost row_y first last left right
  set cells [dict get $fill_by_row $row_y]
  set flavour [lindex [split [[[lindex $cells $first 2] getMaster] getName] _] end]
  foreach cell [lrange $cells $first $last] {
    lappend removed_fill [[lindex $cell 2] getName]
    odb::dbInst_destroy [lindex $cell 2]
  }
  set orient [dict get $rows $row_y]
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  set rest {}
  if {$right > $left + $width} {
    set rest [refill $row_y [expr {$left + $width}] $right $orient $flavour]
  }
  dict set fill_by_row $row_y [concat [lrange $cells 0 [expr {$first - 1}]] $rest [lrange $cells [expr {$last + 1}] end]]
}
global_connect
check_placement -verbose

set logic_added [llength $new_cells]
note "cells added: $logic_added logic ($cone_cells from the cone edits, [expr {$logic_added - $cone_cells}] for the read data) and [llength $added_fill] fill; fill cells removed: [llength $removed_fill]"
set fill_list [open [file rootname $report_file]_fill.txt w]
puts $fill_list [join [lsort $removed_fill] \n]
close $fill_list

# -----------------------------------------------------------------------------
# Routing of the nets whose pins changed
# -----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
set rerouted 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets rerouted: $rerouted"
set touched_list [open [file rootname $report_file]_nets.txt w]
puts $touched_list [join [lsort [dict keys $touched_nets]] \n]
close $touched_list

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
estimate_parasitics -global_routing
note "after global route: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (estimates on every net)"
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1

detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
note "detailed route: $violations violations"
if {$violations > 0} {
  utl::error FLW 1012 "Detailed routing left $violations violations."
}

write_db $::env(RESULTS_DIR)/5_route.odb
close $report
