# -----------------------------------------------------------------------------
# geometry.tcl : lane rows, spine, channels and PLL ring in microns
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

  # Lane columns: plain channels between lanes 0/1 and 2/3, the rest of the
  # width between lanes 1 and 2. Origins sit on the M3, M5 and site grids
  # across and on whole rows up, so that mirrored and unmirrored copies keep
  # their pins on the top's tracks.
  set columns {}
  foreach x [list \
      $edge \
      [expr {$edge + $lane_w + $channel}] \
      [expr {$die_w - $edge - 2 * $lane_w - $channel}] \
      [expr {$die_w - $edge - $lane_w}]] {
    lappend columns [snap_down $x 0.432]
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
    fabric_x0    [expr {[lindex $columns 1] + $lane_w}] \
    fabric_x1    [lindex $columns 2] \
    pll_x        $pll_x \
    pll_y        $pll_y \
    pll_w        $pll_w \
    pll_h        $pll_h \
    ring_x0      [expr {$pll_x - $ring}] \
    ring_y0      [expr {$pll_y - $ring}] \
    ring_x1      [expr {$pll_x + $pll_w + $ring}] \
    ring_y1      [expr {$pll_y + $pll_h + $ring}]]
}
