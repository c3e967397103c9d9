# -----------------------------------------------------------------------------
# post_cts.tcl : SRAM clock pins onto the register tree, then repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Last branching level of the ungated register tree
# -----------------------------------------------------------------------------
# A leaf is a net driven by a buffer of the tree that drives flip-flops, and
# that reaches the clock port through buffers alone: a leaf behind a clock gate
# would stop the SRAM with that gate. The nets that drive such leaves lie one
# buffer ahead of the registers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc reaches_port_through_buffers {net port_net} {
  while {$net ne $port_net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set port_net [[$block findBTerm clk] getNet]
set branches {}
set leaf_master ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || ![reaches_port_through_buffers $net $port_net]} continue
  set parent [[$driver findITerm A] getNet]
  if {$parent eq $port_net} continue
  dict set branches [$parent getName] [list $parent [net_driver $parent]]
  set leaf_master [$driver getMaster]
}
if {![dict size $branches]} {
  utl::error FLW 941 "No ungated branch of the register tree found; the tree was not built."
}

# -----------------------------------------------------------------------------
# One leaf buffer for each SRAM, beside its clock pin
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of the leaf size on the nearest last branch, so that
# it is clocked one buffer after that branch, as the registers are.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set index 0
dict for {name root} $::lane_sram_clock_root {
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y

  set best ""
  set best_distance 0
  dict for {branch_name branch} $branches {
    lassign $branch net driver
    lassign [centre [$driver getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$index]
  set leaf   [odb::dbNet_create $block clknet_sram_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf

  # The pins face the logic: the buffer stands clear of the macro's halo on
  # that side, and detailed placement legalizes it.
  set macro_box [$inst getBBox]
  set halo [expr {round(2.5 * $dbu)}]
  if {abs($x - [$macro_box xMax]) < abs($x - [$macro_box xMin])} {
    set buffer_x [expr {[$macro_box xMax] + $halo}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $halo - [$leaf_master getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 942 [format "SRAM %s clocked by %s from branch %s, %.1f um away." $name \
    [$buffer getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# -----------------------------------------------------------------------------
# Budgets on the built tree, setup and hold repair
# -----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] .. common post_cts.tcl]
