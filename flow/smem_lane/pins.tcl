# -----------------------------------------------------------------------------
# pins.tcl : lane ports on the spine-facing south edge
# -----------------------------------------------------------------------------
# A north-row lane is placed R0 with its south edge on the spine, and the top
# mirrors the south row, so every signal pin lies on the south edge. The pins
# stand between the two SRAM columns, grouped by interface from west to east
# in the order that the top's units sit along the spine.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Interface groups, west to east
# -----------------------------------------------------------------------------
set groups {
  dispatch {^dispatch_}
  fill     {^fill_}
  miss     {^miss_}
  result   {^result_}
  config   {^(cfg|status)_}
  test     {^(scan_|test_mode$|clk$|rst_n$)}
}

# Within a group, single-bit controls come first and buses follow, bit 0 first.
proc pin_order {a b} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set bus_a [expr {$bit_a ne ""}]
  set bus_b [expr {$bit_b ne ""}]
  if {$bus_a != $bus_b} { return [expr {$bus_a - $bus_b}] }
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  if {!$bus_a} { return 0 }
  return [expr {$bit_a - $bit_b}]
}

set names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend names [$bterm getName]
}

set ordered {}
set group_sizes {}
foreach {group pattern} $groups {
  set members [lsort -command pin_order [lsearch -all -inline -regexp $names $pattern]]
  if {![llength $members]} {
    utl::error FLW 901 "No port of the $group interface matches $pattern."
  }
  lappend ordered {*}$members
  lappend group_sizes [llength $members]
  set names [lsearch -all -inline -not -regexp $names $pattern]
}
if {[llength $names]} {
  utl::error FLW 902 "Ports in no interface group: [join $names {, }]"
}

# -----------------------------------------------------------------------------
# Span between the SRAM columns
# -----------------------------------------------------------------------------
# The columns are as wide as the widest SRAM, and the macro halo keeps the
# pins clear of them.
set core [$block getCoreArea]
set column_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
  }
}
lassign $::env(MACRO_ROWS_HALO_X) halo
set span_low  [expr {[$core xMin] / double($dbu) + $column_width + $halo}]
set span_high [expr {[$core xMax] / double($dbu) - $column_width - $halo}]

# Groups are parted by one pitch of the coarser layer's pins, times this.
set group_gap_pitches 6
set pin_count [llength $ordered]
set gap_count [expr {[llength $group_sizes] - 1}]
set pitch [expr {($span_high - $span_low) / ($pin_count - 1 + $gap_count * $group_gap_pitches)}]

# -----------------------------------------------------------------------------
# Pins alternate between the two vertical signal layers, each on its tracks
# -----------------------------------------------------------------------------
set layers {M5 M3}
foreach layer_name $layers {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set origin($layer_name) [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
  set step($layer_name)   [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  if {$pitch < 2 * $step($layer_name)} {
    utl::error FLW 903 [format "Pin pitch %.3f um leaves no free track on %s." $pitch $layer_name]
  }
}

set x $span_low
set index 0
foreach size $group_sizes {
  for {set i 0} {$i < $size} {incr i} {
    set name  [lindex $ordered $index]
    set layer [lindex $layers [expr {$index % 2}]]
    set track [expr {round(($x - $origin($layer)) / $step($layer))}]
    set x_pin [expr {$origin($layer) + $track * $step($layer)}]
    place_pin -pin_name $name -layer $layer -location [list $x_pin 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
  set x [expr {$x + $group_gap_pitches * $pitch}]
}

utl::info FLW 904 [format "Placed %d pins on the south edge from %.2f to %.2f um, pitch %.3f um." \
  $pin_count $span_low [expr {$x - ($group_gap_pitches + 1) * $pitch}] $pitch]
