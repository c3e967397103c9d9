# -----------------------------------------------------------------------------
# pre_cts.tcl : clock wire model and SRAM clock pins before the tree
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock wires
# -----------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so the builder would otherwise buffer far too often.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAM clock pins off the root net
# -----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed them and costs hold buffers at every input.
# The pins leave the root now and join a leaf of the register tree afterwards
# (post_cts.tcl).
set block [ord::get_db_block]
set ::lane_sram_clock_root {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set ::lane_sram_clock_root [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 940 "Took [dict size $::lane_sram_clock_root] SRAM clock pins off the root net."
