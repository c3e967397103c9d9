# -----------------------------------------------------------------------------
# macros.tcl : SRAM columns along the lane's west and east sides
# -----------------------------------------------------------------------------
# The SRAMs are never turned by 90 degrees, since their supply stripes are
# horizontal M4 that only vertical M5 straps reach. Their pins all lie on the
# left edge, so the west column is mirrored (MY) and both columns face the
# logic between them. Each column stands flush with the core's north edge.
#
#   west (MY): sample cache, prefix-table cache, read buffer
#   east (R0): reference caches, even above odd

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# The SRAMs by master, the 256x64 ones told apart by their instance names
# -----------------------------------------------------------------------------
proc srams_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}

proc one_of {insts what} {
  if {[llength $insts] != 1} {
    utl::error FLW 911 "Expected one $what, found [llength $insts]."
  }
  return [lindex $insts 0]
}

set sample_matches {}
set references {}
foreach inst [srams_of fakeram_256x64] {
  if {[string match -nocase *sample* [$inst getName]]} {
    lappend sample_matches $inst
  } else {
    lappend references $inst
  }
}
set sample [one_of $sample_matches "sample cache"]
if {[llength $references] != 2} {
  utl::error FLW 912 "Expected two reference caches, found [llength $references]."
}
set prefix      [one_of [srams_of fakeram7_256x32] "prefix-table cache"]
set read_buffer [one_of [srams_of fakeram7_128x64] "read buffer"]

# -----------------------------------------------------------------------------
# Columns, stacked from the north edge with one row halo between macros
# -----------------------------------------------------------------------------
set core       [$block getCoreArea]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign $::env(MACRO_ROWS_HALO_Y) gap

proc place_column {insts x_edge side orient gap row_height} {
  set core [[ord::get_db_block] getCoreArea]
  set top  [microns [$core yMax]]
  set base [microns [$core yMin]]
  foreach inst $insts {
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$side eq "west" ? $x_edge : $x_edge - $width}]
    # Bottom edges stay on the row grid, so the rows are cut cleanly.
    set y [expr {$base + floor(($top - $height - $base) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set top [expr {[microns [[$inst getBBox] yMin]] - $gap}]
  }
}

place_column [list $sample $prefix $read_buffer] [microns [$core xMin]] west MY $gap $row_height
place_column $references [microns [$core xMax]] east R0 $gap $row_height

foreach inst [list $sample $prefix $read_buffer {*}$references] {
  set box [$inst getBBox]
  utl::info FLW 913 [format "%-40s %-16s %-3s at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
