# -----------------------------------------------------------------------------
# tapcell.tcl : rows clear of the lanes and PLL ring, well taps
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# Rows narrower than the channels, as in the channels between lanes and
# beside the die's edges, are dropped, so that the channels carry wires only.
# With rows there, the placer put the memory fabric's port buffers halfway up
# the lane 1/2 channel, and their wires crowded the die's edge above lane 1 on
# their way to it.
set row_min_width [expr {$::env(CLUSTER_CHANNEL) + 1.0}]
cut_rows \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  $row_min_width

# Rows are cut back to the PLL's keep-out ring as well, which is wider than the
# lanes' halo, so that no tap, endcap or filler lands in it.
set pll_box [[$block findInst u_pll] getBBox]
set ring ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] &&
      [$box xMin] <= [$pll_box xMin] && [$box xMax] >= [$pll_box xMax] &&
      [$box yMin] <= [$pll_box yMin] && [$box yMax] >= [$pll_box yMax]} {
    set ring $box
  }
}
if {$ring eq ""} {
  utl::error FLW 10 "no placement blockage holds the PLL ring"
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$ring yMin] || [$box yMin] >= [$ring yMax] ||
      [$box xMax] <= [$ring xMin] || [$box xMin] >= [$ring xMax]} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set name       [$row getName]
  set orient     [$row getOrient]
  lassign [$row getOrigin] x0 y0
  set x1 [$box xMax]
  odb::dbRow_destroy $row

  set west_sites [expr {([$ring xMin] - $x0) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL \
      $west_sites $site_width
  }
  set east_x0 [expr {$x0 + (([$ring xMax] - $x0 + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {($x1 - $east_x0) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x0 $y0 $orient HORIZONTAL \
      $east_sites $site_width
  }
}

tapcell \
  -distance       25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  $row_min_width
