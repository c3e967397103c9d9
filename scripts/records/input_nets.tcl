# -----------------------------------------------------------------------------
# input_nets.tcl : routed length and nearest load of each input
# -----------------------------------------------------------------------------

read_db $::env(RECORDS_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(RECORDS_OUT) w]

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  set box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest load
  set loads 0
  set nearest ""
  set cell ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set cell [[[$iterm getInst] getMaster] getName]
    }
  }
  puts $out [join [list [$port getName] [format %.2f $length] $loads \
    [expr {$nearest eq "" ? "" : [format %.2f $nearest]}] $cell] \t]
}
close $out
