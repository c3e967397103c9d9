# -----------------------------------------------------------------------------
# eco1_image.tcl : picture of the spine around the new cells
# -----------------------------------------------------------------------------
# Run in openroad -gui, whose selection draws the highlight, with IMAGE_LEFS,
# IMAGE_DEF and IMAGE_PNG set. The new cells of change order 1 are
# highlighted on the cells alone, and the view spans them with a margin.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set patterns {eco1_* u_ahb_regs.lock_loss* u_ahb_regs.lock_lost* u_ahb_regs.loss_count* u_ahb_regs.u_lock_loss_sync.* u_reset_ctrl.u_lock_loss_capture.*}
set boxes {}
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}
if {![llength $boxes]} {
  utl::error FLW 1020 "No new cell of change order 1 in $::env(IMAGE_DEF)."
}

set unit [$block getDbUnitsPerMicron]
set margin [expr {10 * $unit}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]

foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
}
save_image -area [list [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}]] \
  -width 1100 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_PNG)
exit
