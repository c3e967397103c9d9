# -----------------------------------------------------------------------------
# pins.tcl : port sides and bands of the cluster
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] geometry.tcl]

set frame [cluster_geometry]

# West edge of the spine, below the PLL ring: reads in, AHB-Lite, fabric clock,
# resets and test, about 290 pins at two tracks a pin on M4 and M6
set west_top    [expr {[dict get $frame ring_y0] - 1.0}]
set west_bottom [expr {$west_top - $::env(CLUSTER_WEST_BAND)}]
if {$west_bottom < [dict get $frame spine_bottom] + 1.0} {
  utl::error FLW 30 "the west pin band does not fit below the PLL ring"
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $west_bottom $west_top] -pin_names {
  read_in_valid read_in_ready read_in_data[*]
  ahb_*
  fabric_clk por_rst_n fabric_rst_n core_rst_n
  scan_en test_mode scan_in[*] scan_out[*]
}

# The reference clock enters right below the PLL ring, next to the PLL and its
# reference bump
set_io_pin_constraint -region [format "left:%.3f-%.3f" $west_top [expr {$west_top + 0.8}]] \
  -pin_names {ref_clk}

# East edge of the spine: seeds out
set east_bottom [expr {[dict get $frame spine_bottom] + 5.0}]
set east_top    [expr {[dict get $frame spine_top] - 5.0}]
set_io_pin_constraint -region [format "right:%.3f-%.3f" $east_bottom $east_top] -pin_names {
  seed_out_valid seed_out_ready seed_out_data[*]
}

# North edge above the east end of lane 1: memory fabric and its forwarded
# clock. Each pin stands on an M7 track between the lane's 0.544 um supply
# straps, with 0.1 um to spare and two tracks from the next pin, so that its
# wire can run straight down over the lane to the port registers in the spine.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set pitch  0.064
set offset 0.016
set strap_clear [expr {0.544 / 2 + 0.1}]

set lane_x0 [lindex [dict get $frame columns] 1]
set tracks {}
set track [expr {int(ceil(([dict get $frame fabric_x0] + 1.0 - $offset) / $pitch))}]
while {[set x [expr {$offset + $track * $pitch}]] < [dict get $frame fabric_x1] - 1.0} {
  set from_strap [expr {fmod(fmod($x - $lane_x0 - [dict get $frame strap_offset], 2.7) + 2.7, 2.7)}]
  if {$from_strap > $strap_clear && $from_strap < 2.7 - $strap_clear} {
    lappend tracks $x
    incr track 2
  } else {
    incr track
  }
}

set north_pins {}
foreach pattern {core_clk_out mem_req_valid mem_req_ready mem_req_data[*]
                 mem_rsp_valid mem_rsp_ready mem_rsp_data[*]} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend north_pins [get_full_name $port]
  }
}
if {[llength $north_pins] > [llength $tracks]} {
  utl::error FLW 31 "[llength $north_pins] fabric pins for [llength $tracks] free M7 tracks"
}

# Spread evenly over the free tracks
set step [expr {double([llength $tracks]) / [llength $north_pins]}]
set y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set index 0
foreach name $north_pins {
  set x [lindex $tracks [expr {int($index * $step)}]]
  place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size {0.032 0.2} -force_to_die_boundary
  incr index
}
utl::info FLW 32 [format "%d fabric pins on %d free M7 tracks from %.3f to %.3f um" \
  [llength $north_pins] [llength $tracks] [lindex $tracks 0] [lindex $tracks end]]
