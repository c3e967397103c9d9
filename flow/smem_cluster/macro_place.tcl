# -----------------------------------------------------------------------------
# macro_place.tcl : lane rows, PLL and its keep-out ring
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set frame [cluster_geometry]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "smem_lane"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    utl::error FLW 1 "lane instance [$inst getName] carries no lane number"
  }
  dict set lanes $index $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 2 "expected lanes 0 to 7, found [lsort -integer [dict keys $lanes]]"
}

# North row R0 with its pins facing south, south row MX with its pins north
for {set i 0} {$i < 4} {incr i} {
  set x [lindex [dict get $frame columns] $i]
  place_macro -macro_name [[dict get $lanes $i] getName] \
    -location [list $x [dict get $frame north_y]] -orientation R0
  place_macro -macro_name [[dict get $lanes [expr {$i + 4}]] getName] \
    -location [list $x [dict get $frame south_y]] -orientation MX
}
dict for {index inst} $lanes {
  $inst setPlacementStatus FIRM
}

utl::info FLW 3 [format "spine %.3f to %.3f um, channels %s um, fabric band %.3f to %.3f um" \
  [dict get $frame spine_bottom] [dict get $frame spine_top] \
  [join [lmap gap [dict get $frame channels] {format %.3f $gap}] {, }] \
  [dict get $frame fabric_x0] [dict get $frame fabric_x1]]

# -----------------------------------------------------------------------------
# PLL
# -----------------------------------------------------------------------------
set pll [$block findInst u_pll]
if {$pll eq "NULL"} {
  utl::error FLW 4 "no PLL instance u_pll"
}
dict with frame {
  place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0
}
$pll setPlacementStatus FIRM

dict with frame {
  if {$pll_y + $pll_h / 2 < ($spine_bottom + $spine_top) / 2} {
    utl::error FLW 5 "the PLL at y = $pll_y um lies mostly in the spine's south half"
  }
  if {$ring_x0 < 0 || $ring_y0 < $spine_bottom || $ring_y1 > $spine_top} {
    utl::error FLW 6 "the PLL ring leaves the spine"
  }
}

# -----------------------------------------------------------------------------
# PLL keep-out ring
# -----------------------------------------------------------------------------
# No cells in the ring, nor in the gap above it, whose short rows no supply
# strap would reach
dict with frame {
  create_blockage -region [list $ring_x0 $ring_y0 $ring_x1 $spine_top]
}

# No signal routing below M7 in the ring but for the PLL's own nets. Supply
# straps may cross the ring.
proc ring_obstruction {layer x0 y0 x1 y1} {
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set box [odb::dbObstruction_create [ord::get_db_block] $tech_layer \
    [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $box setExceptPGNetsObstruction
}

# Pin corridors
# Each PLL pin gets one M4 track across the ring's east side: through an M4
# pin, or through the span of an M5 pin, which its net reaches by a via down.
# The router keeps a wire the wide-metal spacing away from an obstruction, so
# a corridor one wire and two such spacings tall holds exactly one wire, on
# its track. The pin can be reached no other way, so that wire is the pin's
# own net and fills the corridor from the pin to the ring's edge. Open slots
# admitted any net, and one of them took a foreign net's jog.
set m4      [[ord::get_db_tech] findLayer M4]
set m5      [[ord::get_db_tech] findLayer M5]
set m4_grid [$block findTrackGrid $m4]
if {$m4_grid eq "NULL"} {
  utl::error FLW 10 "no M4 tracks to lay the PLL pin corridors on"
}
set ring_dbu      [to_dbu $::env(CLUSTER_PLL_RING)]
set corridor_half [expr {([$m4 getWidth] / 2 + [$m4 getSpacing $ring_dbu $ring_dbu]) / double($dbu)}]
set pocket_margin [expr {[$m5 getSpacing $ring_dbu $ring_dbu] / double($dbu)}]

set corridors {}
set pockets   {}
foreach iterm [$pll getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pin_box [$iterm getBBox]
  set centre  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set track   ""
  foreach y [$m4_grid getGridY] {
    if {$y >= [$pin_box yMin] && $y <= [$pin_box yMax] &&
        ($track eq "" || abs($y - $centre) < abs($track - $centre))} {
      set track $y
    }
  }
  if {$track eq ""} {
    utl::error FLW 11 "PLL pin [$mterm getName] spans no M4 track"
  }
  set track [expr {$track / double($dbu)}]
  lappend corridors [list [expr {$track - $corridor_half}] [expr {$track + $corridor_half}] [$mterm getName]]

  # An M5 pin keeps the wide-metal spacing of open M5 around it for the via
  # down to its corridor. Only that corridor leads into the pocket.
  set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$pin_layer getName] eq "M5"} {
    lappend pockets [list \
      [expr {[$pin_box xMin] / double($dbu) - $pocket_margin}] [expr {[$pin_box yMin] / double($dbu) - $pocket_margin}] \
      [expr {[$pin_box xMax] / double($dbu) + $pocket_margin}] [expr {[$pin_box yMax] / double($dbu) + $pocket_margin}]]
  } elseif {[$pin_layer getName] ne "M4"} {
    utl::error FLW 12 "PLL pin [$mterm getName] is on [$pin_layer getName], not on M4 or M5"
  }
}
set corridors [lsort -real -index 0 $corridors]
set pockets   [lsort -real -index 1 $pockets]

# The PLL's own obstructions on M4 and M5 stop short of its east face to leave
# room for its pins, and other nets could run along that strip between them.
# The ring's east side therefore covers the strip too.
set pin_reach 0.6

dict with frame {
  set pll_x1 [expr {$pll_x + $pll_w}]
  set pll_y1 [expr {$pll_y + $pll_h}]
  set east_x0 [expr {$pll_x1 - $pin_reach}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    ring_obstruction $layer $ring_x0 $ring_y0 $pll_x $ring_y1
    ring_obstruction $layer $pll_x $ring_y0 $pll_x1 $pll_y
    ring_obstruction $layer $pll_x $pll_y1 $pll_x1 $ring_y1
    if {$layer ni {M4 M5}} {
      ring_obstruction $layer $pll_x1 $ring_y0 $ring_x1 $ring_y1
    }
  }

  # M4, but for the corridors
  set y $ring_y0
  foreach corridor $corridors {
    lassign $corridor y0 y1 name
    if {$y0 < $y - 1e-6 || $y0 < $ring_y0 || $y1 > $ring_y1} {
      utl::error FLW 13 "the corridor of PLL pin $name overlaps another or leaves the ring"
    }
    ring_obstruction M4 $east_x0 $y $ring_x1 $y0
    set y $y1
  }
  ring_obstruction M4 $east_x0 $y $ring_x1 $ring_y1

  # M5, but for the pockets
  set y $ring_y0
  foreach pocket $pockets {
    lassign $pocket x0 y0 x1 y1
    ring_obstruction M5 $east_x0 $y $ring_x1 $y0
    ring_obstruction M5 $east_x0 $y0 $x0 $y1
    ring_obstruction M5 $x1 $y0 $ring_x1 $y1
    set y $y1
  }
  ring_obstruction M5 $east_x0 $y $ring_x1 $ring_y1

  utl::info FLW 7 [format "PLL at %.3f %.3f um, ring %.3f %.3f to %.3f %.3f um, %d pin corridors, %d M5 pockets" \
    $pll_x $pll_y $ring_x0 $ring_y0 $ring_x1 $ring_y1 [llength $corridors] [llength $pockets]]
}

# -----------------------------------------------------------------------------
# Memory fabric port registers
# -----------------------------------------------------------------------------
# The registers that meet the mem_* pins stand at the spine's north edge under
# the fabric band, where the pins' wires come down over lane 1 on M7. Their
# names follow the RTL of the miss arbiter and the fill return.
set port_pattern {^u_fill_return\.port_|^u_miss_arbiter\.(port_valid|skid_valid|skid_data|mem_req_data|request_sent)\M}

set port_region [odb::dbRegion_create $block mem_port]
$port_region setRegionType INCLUSIVE
dict with frame {
  odb::dbBox_create $port_region \
    [to_dbu [expr {$fabric_x0 + 1.0}]] [to_dbu [expr {$spine_top - $::env(CLUSTER_PORT_DEPTH)}]] \
    [to_dbu [expr {$fabric_x1 - 1.0}]] [to_dbu $spine_top]
}
set port_group [odb::dbGroup_create $port_region mem_port]
set port_count 0
foreach inst [$block getInsts] {
  if {[regexp $port_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    $port_group addInst $inst
    incr port_count
  }
}
if {$port_count == 0} {
  utl::error FLW 8 "no memory fabric port registers match $port_pattern"
}
utl::info FLW 9 "$port_count memory fabric port registers in the spine under the fabric band"
