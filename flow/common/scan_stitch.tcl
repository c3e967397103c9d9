# -----------------------------------------------------------------------------
# scan_stitch.tcl : stitch the scan chains by location
# -----------------------------------------------------------------------------
# Each chain holds flip-flops of one clock. The flip-flops are ordered along a
# path that sweeps the die in horizontal bands, starting at the east end of the
# south band next to the scan pins, and the path is cut into as many chains as
# there are scan_in ports. SDFH has only an inverting output, so each link
# inverts. No chain ends on a flip-flop that SCAN_CHAIN_END_EXCLUDE names, such
# as a synchronizer's first stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# A first global placement, where the flow left the cells unplaced
# -----------------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {![llength $scan_flops]} {
  utl::error FLW 930 "No scan flip-flops to stitch."
}
if {![[lindex $scan_flops 0] isPlaced]} {
  global_placement -density $::env(PLACE_DENSITY)
}

# -----------------------------------------------------------------------------
# Clock of each flip-flop, traced back through buffers and clock gates
# -----------------------------------------------------------------------------
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none [$net getName]]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return $driver
    }
    set cell [$driver getInst]
    set next {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next $iterm
      }
    }
    # A clock gate passes its CLK pin; a buffer or inverter its one input.
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $next] == 1} {
      set net [[lindex $next 0] getNet]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
}

set domains {}
foreach inst $scan_flops {
  dict lappend domains [clock_root $inst] $inst
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
set scan_ins  {}
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_ins $index $bterm
  }
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_outs $index $bterm
  }
}
set chain_count [dict size $scan_ins]
if {$chain_count == 0 || $chain_count != [dict size $scan_outs]} {
  utl::error FLW 931 "Found $chain_count scan_in and [dict size $scan_outs] scan_out ports."
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 932 "[dict size $domains] clocks need more chains than the $chain_count scan ports give."
}

# -----------------------------------------------------------------------------
# Order along horizontal bands of eight rows, alternating direction, east first
# -----------------------------------------------------------------------------
# The flip-flops behind one clock gate stay together, taken at their centre, so
# that most links join registers of one branch of the clock tree and need no
# hold buffer. Those on the ungated clock are taken one by one.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc sweep {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y name
    set band [expr {int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? $x : -$x}] $name $item]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $sorted {lindex $entry 3}]
}

proc sweep_order {insts band_height} {
  set groups {}
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    lassign [net_driver $net] kind
    if {$kind eq "pin"} {
      dict lappend groups [$net getName] $inst
    } else {
      dict lappend groups [$inst getName] $inst
    }
  }
  set items {}
  dict for {name members} $groups {
    set x 0.0
    set y 0.0
    set placed {}
    foreach inst $members {
      lassign [centre $inst] member_x member_y
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
      lappend placed [list $member_x $member_y [$inst getName] $inst]
    }
    set count [llength $members]
    lappend items [list [expr {$x / $count}] [expr {$y / $count}] $name $placed]
  }
  set ordered {}
  foreach item [sweep $items $band_height] {
    foreach member [sweep [lindex $item 3] $band_height] {
      lappend ordered [lindex $member 3]
    }
  }
  return $ordered
}

# Chains are shared out over the clocks by their flip-flop counts.
set chains {}
set free_chains $chain_count
set domain_names [lsort [dict keys $domains]]
set remaining [llength $scan_flops]
foreach domain $domain_names {
  set flops [dict get $domains $domain]
  set others [expr {[llength $domain_names] - [lsearch $domain_names $domain] - 1}]
  set share [expr {max(1, min($free_chains - $others,
                             round(double($free_chains) * [llength $flops] / $remaining)))}]
  set ordered [sweep_order $flops $band_height]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * [llength $ordered] / $share}]
    set last  [expr {($part + 1) * [llength $ordered] / $share - 1}]
    lappend chains [list $domain [lrange $ordered $first $last]]
  }
  incr free_chains -$share
  incr remaining -[llength $flops]
}

# -----------------------------------------------------------------------------
# Keep excluded flip-flops off the chain ends
# -----------------------------------------------------------------------------
proc excluded {inst} {
  foreach pattern $::env(SCAN_CHAIN_END_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set chains [lmap chain $chains {
  lassign $chain domain flops
  set end [llength $flops]
  while {$end > 0 && [excluded [lindex $flops $end-1]]} {
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 933 "Every flip-flop of a chain on $domain is excluded from its end."
  }
  # The last flip-flop that may end the chain moves behind the excluded ones.
  list $domain [concat [lrange $flops 0 $end-2] [lrange $flops $end end] [list [lindex $flops $end-1]]]
}]

# -----------------------------------------------------------------------------
# Stitch: scan_in to SI, each QN to the next SI, the last QN to scan_out
# -----------------------------------------------------------------------------
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain flops

  set source [[dict get $scan_ins $index] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }

  # The scan output was tied off in the RTL; its tie cell goes.
  set port [dict get $scan_outs $index]
  set tied [$port getNet]
  $port disconnect
  $port connect $source
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  puts $report "chain $index clock $domain length [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 934 "Chain $index on $domain: [llength $flops] flip-flops."
  incr index
}
close $report
