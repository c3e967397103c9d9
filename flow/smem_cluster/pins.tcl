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

# North edge above the lane 1/2 channel: memory fabric and its forwarded clock
set north_x0 [expr {[dict get $frame fabric_x0] + 2.0}]
set north_x1 [expr {[dict get $frame fabric_x1] - 2.0}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $north_x0 $north_x1] -pin_names {
  mem_req_valid mem_req_ready mem_req_data[*]
  mem_rsp_valid mem_rsp_ready mem_rsp_data[*]
  core_clk_out
}
