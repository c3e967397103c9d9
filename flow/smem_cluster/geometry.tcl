# -----------------------------------------------------------------------------
# geometry.tcl : lane rows, spine, channels, fabric band and PLL ring
# -----------------------------------------------------------------------------
# Shared by the macro, pin, region and check scripts, so that all of them place
# things from one set of figures: the die, the lane and PLL masters and the
# CLUSTER_* settings of the flow.

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc cluster_geometry {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_w [expr {[$die dx] / double($dbu)}]
  set die_h [expr {[$die dy] / double($dbu)}]

  set lane_master [$db findMaster smem_lane]
  set pll_master  [$db findMaster clk_pll]
  if {$lane_master eq "NULL" || $pll_master eq "NULL"} {
    utl::error FLW 20 "the lane or PLL abstract is not loaded"
  }
  set lane_w [expr {[$lane_master getWidth] / double($dbu)}]
  set lane_h [expr {[$lane_master getHeight] / double($dbu)}]
  set pll_w  [expr {[$pll_master getWidth] / double($dbu)}]
  set pll_h  [expr {[$pll_master getHeight] / double($dbu)}]

  set edge    $::env(CLUSTER_EDGE)
  set channel $::env(CLUSTER_CHANNEL)

  # Lane columns at one pitch, so that all six channels between lanes are
  # equal. Origins sit on the M3, M5 and site grids across and on whole rows
  # up, so that mirrored and unmirrored copies keep their pins on the top's
  # tracks.
  set columns {}
  for {set i 0} {$i < 4} {incr i} {
    lappend columns [snap_down [expr {$edge + $i * ($lane_w + $channel)}] 0.432]
  }
  set north_y [snap_down [expr {$die_h - $edge - $lane_h}] 0.27]
  set south_y [snap_down $edge 0.27]

  set spine_bottom [expr {$south_y + $lane_h}]
  set spine_top    $north_y

  # PLL in the north half of the spine's west end, inset so that its ring lies
  # inside the die, with its north ring edge clear of the lane row by
  # CLUSTER_PLL_GAP so that lane 0's pins above it stay reachable.
  set ring  $::env(CLUSTER_PLL_RING)
  set pll_x [snap_down $::env(CLUSTER_PLL_INSET) 0.048]
  set pll_y [snap_down [expr {$spine_top - $::env(CLUSTER_PLL_GAP) - $ring - $pll_h}] 0.048]

  # Centre of the first M7 supply strap over a lane from its west edge: the
  # straps alternate VDD and VSS every 2.7 um, and the lane's centre line lies
  # midway between two of them.
  set strap_offset [expr {fmod($lane_w / 2 - 1.35, 2.7) + 2.7}]

  return [dict create \
    die_w        $die_w \
    die_h        $die_h \
    lane_w       $lane_w \
    lane_h       $lane_h \
    columns      $columns \
    north_y      $north_y \
    south_y      $south_y \
    spine_bottom $spine_bottom \
    spine_top    $spine_top \
    strap_offset $strap_offset \
    channels     [lmap i {0 1 2} {expr {[lindex $columns [expr {$i + 1}]] - [lindex $columns $i] - $lane_w}}] \
    fabric_x0    [expr {[lindex $columns 1] + $lane_w - $::env(CLUSTER_FABRIC_SPAN)}] \
    fabric_x1    [expr {[lindex $columns 1] + $lane_w}] \
    pll_x        $pll_x \
    pll_y        $pll_y \
    pll_w        $pll_w \
    pll_h        $pll_h \
    ring_x0      [expr {$pll_x - $ring}] \
    ring_y0      [expr {$pll_y - $ring}] \
    ring_x1      [expr {$pll_x + $pll_w + $ring}] \
    ring_y1      [expr {$pll_y + $pll_h + $ring}]]
}
