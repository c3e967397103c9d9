# -----------------------------------------------------------------------------
# bumps.tcl : supply feed points from the bump array over the die
# -----------------------------------------------------------------------------
# The bumps stand on a square grid, VDD and VSS alternating like a chessboard,
# so that each rail's bumps are about 50 um apart. The grid is aligned on the
# PLL's supply band, and the bump there is VDD_PLL's own. Each bump feeds the
# M9 straps of its net that its pad covers, over the whole length under the
# pad, as a row of feed points one strap width apart.

set pitch 36.0
set pad   16.0

read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# M9 straps of each supply net, in microns
set straps [dict create]
foreach net_name {VDD VSS VDD_PLL} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 40 "no supply net $net_name"
  }
  dict set straps $net_name {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}

# Grid origin on the centre of the PLL's supply band
set band ""
foreach region [$block getRegions] {
  if {[$region getName] eq "pll_supply"} {
    set band [lindex [$region getBoundaries] 0]
  }
}
if {$band eq ""} {
  utl::error FLW 41 "no PLL supply band"
}
set pll_x [um [expr {([$band xMin] + [$band xMax]) / 2}]]
set pll_y [um [expr {([$band yMin] + [$band yMax]) / 2}]]

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set first_column [expr {int(ceil(($die_x0 + $pad / 2 - $pll_x) / $pitch))}]
set last_column  [expr {int(floor(($die_x1 - $pad / 2 - $pll_x) / $pitch))}]
set first_row    [expr {int(ceil(($die_y0 + $pad / 2 - $pll_y) / $pitch))}]
set last_row     [expr {int(floor(($die_y1 - $pad / 2 - $pll_y) / $pitch))}]

# Feed points of every bump
set sources [dict create VDD {} VSS {} VDD_PLL {}]
set bumps   [dict create VDD 0 VSS 0 VDD_PLL 0]
set bare    {}
for {set column $first_column} {$column <= $last_column} {incr column} {
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set x [expr {$pll_x + $column * $pitch}]
    set y [expr {$pll_y + $row * $pitch}]
    if {$column == 0 && $row == 0} {
      set net VDD_PLL
    } elseif {($column + $row) % 2 == 0} {
      set net VSS
    } else {
      set net VDD
    }
    set points {}
    foreach strap [dict get $straps $net] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 <= $x - $pad / 2 || $sx0 >= $x + $pad / 2 ||
          $sy1 <= $y - $pad / 2 || $sy0 >= $y + $pad / 2} {
        continue
      }
      set width [expr {$sx1 - $sx0}]
      set overlap_y0 [expr {max($y - $pad / 2, $sy0)}]
      set overlap_y1 [expr {min($y + $pad / 2, $sy1)}]
      set count [expr {max(1, int(floor(($overlap_y1 - $overlap_y0) / $width + 1e-6)))}]
      set step  [expr {($overlap_y1 - $overlap_y0) / $count}]
      for {set index 0} {$index < $count} {incr index} {
        set point_y [expr {$overlap_y0 + ($index + 0.5) * $step}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {($sx0 + $sx1) / 2}] $point_y]
      }
    }
    if {![llength $points]} {
      lappend bare [format "%s at %.1f %.1f" $net $x $y]
      continue
    }
    dict incr bumps $net
    dict set sources $net [concat [dict get $sources $net] $points]
  }
}
if {![dict get $bumps VDD_PLL]} {
  utl::error FLW 42 "the PLL's bump meets no VDD_PLL strap"
}

# The list, as the sign-off configuration's power.sources
set out [open $::env(BUMPS_FILE) w]
puts $out "# -----------------------------------------------------------------------------"
puts $out "# [file tail $::env(BUMPS_FILE)] : supply feed points of the bump array"
puts $out "# -----------------------------------------------------------------------------"
puts $out [format "# Written by bumps.tcl: %.0f um pitch, %.0f um pads, die %.3f x %.3f um." \
  $pitch $pad [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $out ""
puts $out "\[power\]"
dict for {net points} $sources {
  puts $out "sources.$net = \["
  foreach point $points {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out

dict for {net count} $bumps {
  utl::info FLW 43 "$net: $count bumps, [llength [dict get $sources $net]] feed points"
}
if {[llength $bare]} {
  utl::warn FLW 44 "[llength $bare] bumps cover no strap of their net, such as [lindex $bare 0]"
}
