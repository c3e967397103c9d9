# -----------------------------------------------------------------------------
# check_cluster_floorplan.tcl : placed cluster top against its floorplan targets
# -----------------------------------------------------------------------------
# Run by the router on CHECK_ODB, with the flow's settings in the environment.
# Prints PASS or FAIL for each item; exits 1 on a failure, 2 when it cannot run.

# Targets of the specification's floorplan
set spine_min       52.0
set channel_max     12.0
set pll_inset       6.0
set pll_ring        6.0
set pll_size        {30.0 24.0}
set west_band_max   18.0
set top_signal      M7
set supply_layers   {M8 M9}
set tolerance       0.05

set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-26s %s" $item $detail]
  } else {
    puts [format "FAIL  %-26s %s" $item $detail]
    incr failures
  }
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}]
}

proc contains {outer x y} {
  lassign $outer x0 y0 x1 y1
  return [expr {$x >= $x0 - 1e-4 && $x <= $x1 + 1e-4 && $y >= $y0 - 1e-4 && $y <= $y1 + 1e-4}]
}

# Clear depth beside a lane side: the side is cut into 1 um slices, and each
# slice is as deep as its nearest obstacle outwards. Returns the strip that is
# clear along the whole side, the deepest run of slices as long as the window,
# and that run's start along the side.
proc clear_depth {lane face obstacles die window} {
  lassign $lane x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  switch $face {
    south { set lo $x0 ; set hi $x1 ; set limit [expr {$y0 - $dy0}] }
    north { set lo $x0 ; set hi $x1 ; set limit [expr {$dy1 - $y1}] }
    west  { set lo $y0 ; set hi $y1 ; set limit [expr {$x0 - $dx0}] }
    east  { set lo $y0 ; set hi $y1 ; set limit [expr {$dx1 - $x1}] }
  }
  set count [expr {int(ceil($hi - $lo - 1e-6))}]
  set depth [lrepeat $count $limit]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    switch $face {
      south { set a $bx0 ; set b $bx1 ; set d [expr {$y0 - $by1}] }
      north { set a $bx0 ; set b $bx1 ; set d [expr {$by0 - $y1}] }
      west  { set a $by0 ; set b $by1 ; set d [expr {$x0 - $bx1}] }
      east  { set a $by0 ; set b $by1 ; set d [expr {$bx0 - $x1}] }
    }
    if {$d < -1e-4 || $b <= $lo + 1e-4 || $a >= $hi - 1e-4} {
      continue
    }
    set d [expr {max($d, 0.0)}]
    set last [expr {min($count - 1, int(ceil($b - $lo - 1e-6)) - 1)}]
    for {set i [expr {max(0, int(floor($a - $lo)))}]} {$i <= $last} {incr i} {
      if {$d < [lindex $depth $i]} {
        lset depth $i $d
      }
    }
  }
  set span [expr {min($count, int(ceil($window - 1e-6)))}]
  set deepest 0.0
  set at 0.0
  for {set i 0} {$i + $span <= $count} {incr i} {
    set shallowest [tcl::mathfunc::min {*}[lrange $depth $i [expr {$i + $span - 1}]]]
    if {$shallowest > $deepest} {
      set deepest $shallowest
      set at [expr {$i + 0.0}]
    }
  }
  return [list [tcl::mathfunc::min {*}$depth] $deepest $at]
}

proc check {} {
  global spine_min channel_max pll_inset pll_ring pll_size west_band_max
  global top_signal supply_layers tolerance

  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set die_w [expr {$die_x1 - $die_x0}]
  set die_h [expr {$die_y1 - $die_y0}]

  # ---------------------------------------------------------------------------
  # Outline
  # ---------------------------------------------------------------------------
  result [expr {abs($die_w / $die_h - 2.0) < 0.002}] outline \
    [format "%.3f x %.3f um, aspect %.4f" $die_w $die_h [expr {$die_w / $die_h}]]

  # ---------------------------------------------------------------------------
  # Lanes: rows, orientation, pins facing the spine
  # ---------------------------------------------------------------------------
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smem_lane" && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
      dict set lanes $index $inst
    }
  }
  result [expr {[lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7}}] lanes \
    "[dict size $lanes] instances of smem_lane"
  if {[dict size $lanes] != 8} {
    return
  }

  set boxes [dict create]
  dict for {index inst} $lanes {
    dict set boxes $index [box_um [$inst getBBox]]
    set row      [expr {$index < 4 ? "north" : "south"}]
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    result [expr {[$inst getOrient] eq $expected && [$inst isFixed]}] "lane $index orientation" \
      "[$inst getOrient], $row row, [$inst getPlacementStatus]"

    # Every signal pin lies within 2 um of the edge that faces the spine.
    lassign [dict get $boxes $index] x0 y0 x1 y1
    set far 0.0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
      set gap [expr {$index < 4 ? $py0 - $y0 : $y1 - $py1}]
      set far [expr {max($far, $gap)}]
    }
    result [expr {$far <= 2.0}] "lane $index pins" \
      [format "farthest signal pin %.3f um from the spine-facing edge" $far]
  }

  # Row order west to east, and the rows stacked
  for {set i 0} {$i < 4} {incr i} {
    set north [dict get $boxes $i]
    set south [dict get $boxes [expr {$i + 4}]]
    result [expr {abs([lindex $north 0] - [lindex $south 0]) < $tolerance}] "lane column $i" \
      [format "lane %d at x %.3f, lane %d at x %.3f um" $i [lindex $north 0] [expr {$i + 4}] [lindex $south 0]]
  }

  # ---------------------------------------------------------------------------
  # Spine and channels
  # ---------------------------------------------------------------------------
  set north_bottom [tcl::mathfunc::min {*}[lmap i {0 1 2 3} {lindex [dict get $boxes $i] 1}]]
  set south_top    [tcl::mathfunc::max {*}[lmap i {4 5 6 7} {lindex [dict get $boxes $i] 3}]]
  set spine [expr {$north_bottom - $south_top}]
  result [expr {$spine >= $spine_min}] spine \
    [format "%.3f um across the full width, at least %.1f" $spine $spine_min]

  # Six channels between neighbouring lanes, all plain
  set widths {}
  foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
    set gap [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
    lappend widths $gap
    result [expr {$gap >= 0.0 && $gap <= $channel_max}] "channel $west/$east" \
      [format "%.3f um, at most %.1f" $gap $channel_max]
  }
  puts [format "INFO  %-26s %.3f to %.3f um" "channel widths" \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]

  # The fabric band runs from lane 1's west edge to lane 2's, over lane 1 and
  # the lane 1/2 channel.
  set fabric_x0 [lindex [dict get $boxes 1] 0]
  set fabric_x1 [lindex [dict get $boxes 2] 0]

  # ---------------------------------------------------------------------------
  # PLL
  # ---------------------------------------------------------------------------
  set pll [$block findInst u_pll]
  if {$pll eq "NULL" || [[$pll getMaster] getName] ne "clk_pll"} {
    result 0 PLL "no instance u_pll of clk_pll"
    return
  }
  set pll_box [box_um [$pll getBBox]]
  lassign $pll_box pll_x0 pll_y0 pll_x1 pll_y1
  result [expr {abs($pll_x1 - $pll_x0 - [lindex $pll_size 0]) < $tolerance &&
                abs($pll_y1 - $pll_y0 - [lindex $pll_size 1]) < $tolerance}] "PLL size" \
    [format "%.3f x %.3f um" [expr {$pll_x1 - $pll_x0}] [expr {$pll_y1 - $pll_y0}]]
  result [expr {abs($pll_x0 - $die_x0 - $pll_inset) < $tolerance && [$pll isFixed]}] "PLL inset" \
    [format "%.3f um from the west edge, %s" [expr {$pll_x0 - $die_x0}] [$pll getPlacementStatus]]
  set spine_mid [expr {($north_bottom + $south_top) / 2}]
  result [expr {$pll_y0 >= $south_top && $pll_y1 <= $north_bottom &&
                ($pll_y0 + $pll_y1) / 2 > $spine_mid}] "PLL in spine" \
    [format "y %.3f to %.3f um, spine %.3f to %.3f, middle %.3f" $pll_y0 $pll_y1 $south_top $north_bottom $spine_mid]

  set pin_ys {}
  set east_pins 1
  foreach iterm [$pll getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    if {$pll_x1 - $px1 > 0.1} {
      set east_pins 0
    }
    lappend pin_ys [list $py0 $py1]
  }
  result $east_pins "PLL pins" "[llength $pin_ys] signal pins, all on the east face"

  # ---------------------------------------------------------------------------
  # PLL ring: inside the die, no cells, no signal routing below M7
  # ---------------------------------------------------------------------------
  set ring [list [expr {$pll_x0 - $pll_ring}] [expr {$pll_y0 - $pll_ring}] \
                 [expr {$pll_x1 + $pll_ring}] [expr {$pll_y1 + $pll_ring}]]
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
  result [expr {$ring_x0 >= $die_x0 - 1e-4 && $ring_y0 >= $south_top && $ring_y1 <= $north_bottom}] \
    "PLL ring in die" [format "%.3f %.3f to %.3f %.3f um" {*}$ring]

  set blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {![$blockage isSoft] && [contains [list $bx0 $by0 $bx1 $by1] $ring_x0 $ring_y0] &&
        [contains [list $bx0 $by0 $bx1 $by1] $ring_x1 $ring_y1]} {
      set blocked 1
    }
  }
  result $blocked "PLL ring blockage" "a hard placement blockage covers the ring"

  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $pll || ![$inst isPlaced]} {
      continue
    }
    if {[overlaps [box_um [$inst getBBox]] $ring]} {
      lappend intruders [$inst getName]
    }
  }
  set rows_in_ring 0
  foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $ring]} {
      incr rows_in_ring
    }
  }
  result [expr {![llength $intruders] && !$rows_in_ring}] "PLL ring cells" \
    "[llength $intruders] cells and $rows_in_ring rows in the ring [lrange $intruders 0 4]"

  # Sample the ring every 0.25 um on each layer below M7. A point is covered by
  # a routing obstruction, or lies in a slot on M4 or M5 east of the PLL within
  # 0.35 um of one of its pins.
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set obstructions {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer} {
        lappend obstructions [box_um $box]
      }
    }
    set open 0
    for {set x [expr {$ring_x0 + 0.125}]} {$x < $ring_x1} {set x [expr {$x + 0.25}]} {
      for {set y [expr {$ring_y0 + 0.125}]} {$y < $ring_y1} {set y [expr {$y + 0.25}]} {
        if {[contains $pll_box $x $y]} {
          continue
        }
        set covered 0
        foreach box $obstructions {
          if {[contains $box $x $y]} {
            set covered 1
            break
          }
        }
        if {!$covered && $layer in {M4 M5} && $x > $pll_x1} {
          foreach span $pin_ys {
            if {$y >= [lindex $span 0] - 0.35 && $y <= [lindex $span 1] + 0.35} {
              set covered 1
            }
          }
        }
        if {!$covered} {
          incr open
        }
      }
    }
    result [expr {$open == 0}] "PLL ring $layer" "$open open points outside the pin slots"
  }

  # ---------------------------------------------------------------------------
  # Gaps beside the lanes
  # ---------------------------------------------------------------------------
  # Each lane side that faces no neighbouring lane across a channel is measured
  # in 1 um slices to the nearest cell, macro, PLL ring or die edge. The strip
  # that is clear along the whole side is a gap that holds no cells, and is
  # held to the channel limit. Shorter clear stretches are the spine's own
  # free space at its low utilization, and the deepest one is only printed.
  set obstacles [list $ring]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || $inst eq $pll ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend obstacles [box_um [$inst getBBox]]
  }
  set die [list $die_x0 $die_y0 $die_x1 $die_y1]
  set sides {
    0 {north south west} 1 {north south} 2 {north south} 3 {north south east}
    4 {south north west} 5 {south north} 6 {south north} 7 {south north east}
  }
  set patch {0.0 "" 0.0}
  dict for {index faces} $sides {
    foreach face $faces {
      lassign [clear_depth [dict get $boxes $index] $face $obstacles $die $channel_max] strip deepest at
      result [expr {$strip <= $channel_max + 1e-4}] "gap lane $index $face" \
        [format "%.3f um clear along the whole side, at most %.1f" $strip $channel_max]
      if {$deepest > [lindex $patch 0]} {
        set patch [list $deepest "lane $index $face" $at]
      }
    }
  }
  puts [format "INFO  %-26s %.3f um deep over %.0f um, beside %s at %.0f um along it" "deepest clear stretch" \
    [lindex $patch 0] $channel_max [lindex $patch 1] [lindex $patch 2]]

  # ---------------------------------------------------------------------------
  # Pins: sides, bands and layers
  # ---------------------------------------------------------------------------
  set sides [dict create]
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED} ||
        ![llength [[lindex $pins 0] getBoxes]]} {
      lappend unplaced $name
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_um $box] px0 py0 px1 py1
    set layer [[$box getTechLayer] getName]
    if {$px0 <= $die_x0 + 1e-3} {
      set side west
    } elseif {$px1 >= $die_x1 - 1e-3} {
      set side east
    } elseif {$py1 >= $die_y1 - 1e-3} {
      set side north
    } else {
      set side south
    }
    dict set sides $name [list $side $layer [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]]
  }
  result [expr {![llength $unplaced]}] "pins placed" "[llength $unplaced] unplaced [lrange $unplaced 0 4]"

  set groups {
    west  {M4 M6} {read_in_* ahb_* fabric_clk *_rst_n scan_en test_mode scan_in* scan_out*}
    ref   {M4 M6} {ref_clk}
    east  {M4 M6} {seed_out_*}
    north {M5 M7} {mem_* core_clk_out}
  }
  foreach {group layers patterns} $groups {
    set members {}
    dict for {name place} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend members $name
          break
        }
      }
    }
    set wrong {}
    set along {}
    foreach name $members {
      lassign [dict get $sides $name] side layer x y
      set ok [expr {$layer in $layers}]
      switch $group {
        west  { set ok [expr {$ok && $side eq "west" && $y >= $south_top && $y <= $ring_y0}] ; lappend along $y }
        ref   { set ok [expr {$ok && $side eq "west" && $y <= $ring_y0 && $y >= $ring_y0 - 2.0}] }
        east  { set ok [expr {$ok && $side eq "east" && $y >= $south_top && $y <= $north_bottom}] }
        north { set ok [expr {$ok && $side eq "north" && $x >= $fabric_x0 && $x <= $fabric_x1}] }
      }
      if {!$ok} {
        lappend wrong "$name ($side $layer)"
      }
    }
    result [expr {[llength $members] && ![llength $wrong]}] "pins $group" \
      "[llength $members] pins on $layers, [llength $wrong] misplaced [lrange $wrong 0 3]"
    if {$group eq "west" && [llength $along]} {
      set band [expr {[tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along]}]
      result [expr {$band <= $west_band_max}] "west pin band" \
        [format "%.3f um below the PLL ring, at most %.1f" $band $west_band_max]
    }
  }
  set unmatched {}
  dict for {name place} $sides {
    set hit 0
    foreach {group layers patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set hit 1
        }
      }
    }
    if {!$hit} {
      lappend unmatched $name
    }
  }
  result [expr {![llength $unmatched]}] "pins sorted" "[llength $unmatched] ports in no group [lrange $unmatched 0 4]"

  # ---------------------------------------------------------------------------
  # Memory fabric port registers in the spine under the fabric band
  # ---------------------------------------------------------------------------
  set region_box ""
  foreach region [$block getRegions] {
    if {[$region getName] eq "mem_port"} {
      set region_box [box_um [lindex [$region getBoundaries] 0]]
    }
  }
  if {$region_box eq ""} {
    result 0 "port registers" "no region mem_port"
  } else {
    set count 0
    set outside {}
    foreach inst [$block getInsts] {
      set group [$inst getGroup]
      if {$group eq "NULL" || [$group getName] ne "mem_port"} {
        continue
      }
      incr count
      lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
      if {![contains $region_box $ix0 $iy0] || ![contains $region_box $ix1 $iy1] ||
          $ix0 < $fabric_x0 || $ix1 > $fabric_x1 || $iy0 < $south_top || $iy1 > $north_bottom} {
        lappend outside [$inst getName]
      }
    }
    result [expr {$count > 0 && ![llength $outside]}] "port registers" \
      [format "%d in %.1f %.1f to %.1f %.1f um, %d outside" $count {*}$region_box [llength $outside]]
  }

  # ---------------------------------------------------------------------------
  # Routing layers and supplies
  # ---------------------------------------------------------------------------
  result [expr {$::env(MAX_ROUTING_LAYER) eq $top_signal && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
    "routing layers" "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

  set mesh {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    foreach layer $supply_layers {
      if {$layer ni $layers} {
        lappend mesh "$net_name has no $layer mesh"
      }
    }
  }
  result [expr {![llength $mesh]}] "supply mesh" "VDD and VSS on [join $supply_layers { and }] [join $mesh {, }]"

  # Every M7 strap over a lane lands on each of the lane's M6 pins of its net.
  dict for {index inst} $lanes {
    set lane_box [dict get $boxes $index]
    set short {}
    foreach net_name {VDD VSS} {
      set pins 0
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] eq "M6"} {
            incr pins
          }
        }
      }
      set straps 0
      set vias 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          lassign [box_um $box] bx0 by0 bx1 by1
          set x [expr {($bx0 + $bx1) / 2}]
          set y [expr {($by0 + $by1) / 2}]
          if {![contains $lane_box $x $y]} {
            continue
          }
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M6"} {
              incr vias
            }
          } elseif {[[$box getTechLayer] getName] eq "M7"} {
            incr straps
          }
        }
      }
      if {!$straps || $vias < $straps * $pins} {
        lappend short "$net_name $vias of [expr {$straps * $pins}]"
      }
      dict set landed $index $net_name "$straps straps, $vias vias"
    }
    result [expr {![llength $short]}] "lane $index supply vias" \
      "M6 to M7: VDD [dict get $landed $index VDD], VSS [dict get $landed $index VSS] [join $short {, }]"
  }

  set pll_net [$block findNet VDD_PLL]
  if {$pll_net eq "NULL"} {
    result 0 "PLL supply" "no net VDD_PLL"
    return
  }
  set members [lmap iterm [$pll_net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  result [expr {$members eq {u_pll/VDD_PLL} && [$pll_net getSigType] eq "POWER"}] "PLL supply pins" \
    "VDD_PLL feeds [join $members {, }]"
  set ground [[$pll findITerm VSS] getNet]
  result [expr {$ground ne "NULL" && [$ground getName] eq "VSS"}] "PLL ground" \
    "u_pll/VSS on [expr {$ground eq "NULL" ? "nothing" : [$ground getName]}]"

  # VDD_PLL reaches M9 above the PLL, and none of its shapes meets a VDD shape
  # on the same layer.
  set pll_shapes {}
  set top_over_pll 0
  foreach swire [$pll_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      lappend pll_shapes [list $layer [box_um $box]]
      if {$layer eq "M9" && [overlaps [box_um $box] $pll_box]} {
        set top_over_pll 1
      }
    }
  }
  result $top_over_pll "PLL supply bump layer" "VDD_PLL has M9 straps over the PLL for its bump"
  set shorts 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [box_um $box]
      foreach pll_shape $pll_shapes {
        if {[lindex $pll_shape 0] eq $layer && [overlaps [lindex $pll_shape 1] $shape]} {
          incr shorts
        }
      }
    }
  }
  result [expr {$shorts == 0}] "PLL supply apart" "$shorts VDD_PLL shapes meet VDD"

  # ---------------------------------------------------------------------------
  # Utilization of the top's own cells (figure only)
  # ---------------------------------------------------------------------------
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    set row_area [expr {$row_area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
  }
  puts [format "INFO  %-26s %.0f um2 of cells in %.0f um2 of rows, %.1f%%" "top utilization" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
}

if {[catch check message]} {
  puts "FAIL  check could not run: $message"
  exit 2
}
if {$failures} {
  puts "Cluster floorplan: $failures FAIL"
  exit 1
}
puts "Cluster floorplan: all PASS"
