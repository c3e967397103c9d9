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

# No signal routing below M7 in the ring. Slots in the east side on M4 and M5
# let the PLL's own nets reach its pins, which all face east. Supply straps
# may cross the ring.
proc ring_obstruction {layer x0 y0 x1 y1} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set box [odb::dbObstruction_create [ord::get_db_block] $tech_layer \
    [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $box setExceptPGNetsObstruction
}

# The PLL's pins lie off the M4 tracks, so each slot leaves 0.3 um on either
# side of its pin for the jog and the via that reach it.
set slot_margin 0.3
set slots {}
foreach iterm [$pll getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pin_box [$iterm getBBox]
  lappend slots [list \
    [expr {[$pin_box yMin] / double($dbu) - $slot_margin}] \
    [expr {[$pin_box yMax] / double($dbu) + $slot_margin}]]
}
set slots [lsort -real -index 0 $slots]

# The PLL's own obstructions on M4 and M5 stop short of its east face to leave
# room for its pins, and other nets ran along that strip from slot to slot.
# The ring's east side therefore covers the strip too, but for the slots.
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
      continue
    }
    set y $ring_y0
    foreach slot $slots {
      ring_obstruction $layer $east_x0 $y $ring_x1 [lindex $slot 0]
      set y [lindex $slot 1]
    }
    ring_obstruction $layer $east_x0 $y $ring_x1 $ring_y1
  }
  utl::info FLW 7 [format "PLL at %.3f %.3f um, ring %.3f %.3f to %.3f %.3f um, %d pin slots" \
    $pll_x $pll_y $ring_x0 $ring_y0 $ring_x1 $ring_y1 [llength $slots]]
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
