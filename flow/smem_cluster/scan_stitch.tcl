# -----------------------------------------------------------------------------
# scan_stitch.tcl : top's own scan chains, stitched by location
# -----------------------------------------------------------------------------
# Chains 0 to 15 belong to the lanes and run from the scan ports straight to
# the lanes' scan pins, so only the ports of CLUSTER_SCAN_CHAINS are stitched
# here, each to the flip-flops of the clock that the setting gives it.

set block [ord::get_db_block]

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
  utl::error FLW 950 "No scan flip-flops to stitch."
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
    if {[[$cell getMaster] isBlock]} {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    # A clock gate passes its CLK pin, a buffer or inverter its one input.
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
}

set domains [dict create]
foreach inst $scan_flops {
  dict lappend domains [clock_root $inst] $inst
}

# -----------------------------------------------------------------------------
# Chains of each clock
# -----------------------------------------------------------------------------
# CLUSTER_SCAN_CHAINS lists a clock root and its chain numbers, in pairs.
set plan $::env(CLUSTER_SCAN_CHAINS)
set planned {}
foreach {root numbers} $plan {
  lappend planned $root
}
dict for {root flops} $domains {
  if {$root ni $planned} {
    utl::error FLW 951 "[llength $flops] scan flip-flops on $root, which has no chain, such as [[lindex $flops 0] getName]."
  }
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 952 "No port $name."
  }
  return $bterm
}

# -----------------------------------------------------------------------------
# Order along horizontal bands of eight rows, alternating direction
# -----------------------------------------------------------------------------
# The flip-flops behind one clock gate stay together, taken at their centre, so
# that most links join registers of one branch of the clock tree.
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
  set groups [dict create]
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    lassign [net_driver $net] kind driver
    if {$kind eq "pin" && [[$driver getInst] findITerm CLK] ne "NULL"} {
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

# -----------------------------------------------------------------------------
# Synchronizer stages kept together
# -----------------------------------------------------------------------------
# A synchronizer's first stage may feed nothing but its second stage, so the
# second stage follows the first on the chain and takes its scan input there.
proc pair_stages {ordered} {
  set first  [dict create]
  set second [dict create]
  foreach inst $ordered {
    if {[regexp {^(.*\.)stage([12])\$} [$inst getName] -> prefix stage]} {
      dict set [expr {$stage == 1 ? "first" : "second"}] $prefix $inst
    }
  }
  set paired {}
  foreach inst $ordered {
    if {[regexp {^(.*\.)stage2\$} [$inst getName] -> prefix] && [dict exists $first $prefix]} {
      continue
    }
    lappend paired $inst
    if {[regexp {^(.*\.)stage1\$} [$inst getName] -> prefix] && [dict exists $second $prefix]} {
      lappend paired [dict get $second $prefix]
    }
  }
  return $paired
}

proc is_first_stage {inst} {
  return [regexp {\.stage1\$} [$inst getName]]
}

# A clock's flip-flops are cut into equal parts, one a chain, never between
# the two stages of a synchronizer.
set chains {}
foreach {root numbers} $plan {
  if {![dict exists $domains $root]} {
    utl::error FLW 953 "No scan flip-flops on $root for chains $numbers."
  }
  set ordered [pair_stages [sweep_order [dict get $domains $root] $band_height]]
  set share [llength $numbers]
  set first 0
  for {set part 0} {$part < $share} {incr part} {
    set last [expr {($part + 1) * [llength $ordered] / $share - 1}]
    while {$part < $share - 1 && [is_first_stage [lindex $ordered $last]]} {
      incr last
    }
    lappend chains [list [lindex $numbers $part] $root [lrange $ordered $first $last]]
    set first [expr {$last + 1}]
  }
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
  lassign $chain number root flops
  set end [llength $flops]
  while {$end > 0 && [excluded [lindex $flops $end-1]]} {
    incr end -1
  }
  if {$end == 0} {
    utl::error FLW 954 "Every flip-flop of chain $number is excluded from its end."
  }
  # The last flip-flop that may end the chain moves behind the excluded ones.
  list $number $root [concat [lrange $flops 0 $end-2] [lrange $flops $end end] [list [lindex $flops $end-1]]]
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
foreach chain $chains {
  lassign $chain number root flops

  set source [[scan_port "scan_in\[$number\]"] getNet]
  if {[llength [$source getITerms]]} {
    utl::error FLW 955 "scan_in\[$number\] already drives [llength [$source getITerms]] pins."
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }

  # The scan output was tied off in the RTL; its tie cell goes.
  set port [scan_port "scan_out\[$number\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $source
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 956 "scan_out\[$number\] was driven by [$tie getName], not a tie cell."
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  puts $report "chain $number clock $root length [llength $flops] scan_in\[$number\] scan_out\[$number\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 957 "Chain $number on $root: [llength $flops] flip-flops."
}
close $report
