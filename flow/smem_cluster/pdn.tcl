# -----------------------------------------------------------------------------
# pdn.tcl : M8/M9 mesh, lane straps and the separate PLL supply
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Global connections
add_global_connection -net VDD     -inst_pattern {.*}      -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -inst_pattern {.*}      -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
global_connect

# -----------------------------------------------------------------------------
# PLL supply band
# -----------------------------------------------------------------------------
# VDD_PLL rises from its own bump to M8 and M9 only in a band across the middle
# of the PLL. The VDD and VSS mesh is cut there, and VSS still crosses the PLL
# above and below the band, where the PLL's M7 VSS straps meet it.
set pll_box     [[$block findInst u_pll] getBBox]
set band_height 8.0
set band_y0 [expr {([$pll_box yMin] + [$pll_box yMax]) / 2 - round($band_height / 2 * $dbu)}]
set band_y1 [expr {$band_y0 + round($band_height * $dbu)}]

set pll_region [odb::dbRegion_create $block pll_supply]
odb::dbBox_create $pll_region [$pll_box xMin] $band_y0 [$pll_box xMax] $band_y1

set_voltage_domain -name CORE -power VDD     -ground VSS
set_voltage_domain -name PLL  -power VDD_PLL -ground VSS -region pll_supply

# -----------------------------------------------------------------------------
# Standard cells and top mesh
# -----------------------------------------------------------------------------
# The M5 straps reach M8 through stacked vias alone, so that the spine keeps
# M6 and M7 for its horizontal buses and the lane wiring. A stack's M6 pad
# stands upright across the M8 strap, and M6 may be at most 0.64 um tall, so
# these vias hold at most seven rows of cuts.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe  -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6
add_pdn_stripe  -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# M7 straps join the lanes' M6 supply pins to the M8 mesh. VDD and VSS
# alternate every 2.7 um, because a lane's current reaches them along its
# 0.288 um M6 pins, whose own drop at a 10.8 um pitch was 6 mV of the 12 mV at
# the lanes. The drop analysis draws each lane's current at the middle of its
# pins, so the lane's centre line lies midway between a VDD and a VSS strap.
# The offset counts from the lane's west edge to the first strap's centre.
source [file join [file dirname [info script]] geometry.tcl]
set strap_offset [dict get [cluster_geometry] strap_offset]

define_pdn_grid -name lanes -macro -cells smem_lane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe  -grid lanes -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $strap_offset
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# PLL
# -----------------------------------------------------------------------------
# M7 straps over the PLL carry VDD_PLL and VSS from its M6 supply pins. Only
# the band's own M8 and M9 straps are on VDD_PLL, so it never meets VDD.
define_pdn_grid -name pll_supply -voltage_domains PLL -pins M9
add_pdn_stripe  -grid pll_supply -layer M8 -width 1.6 -spacing 2.4 -pitch 4.0 -offset 1.2 -nets VDD_PLL
add_pdn_stripe  -grid pll_supply -layer M9 -width 1.6 -spacing 2.4 -pitch 4.0 -offset 1.2 -nets VDD_PLL
add_pdn_connect -grid pll_supply -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name pll -macro -cells clk_pll -voltage_domains PLL -halo {0 0 0 0}
add_pdn_stripe  -grid pll -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0 -nets {VDD_PLL VSS}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.078
