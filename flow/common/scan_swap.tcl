# -----------------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by their scan twins
# -----------------------------------------------------------------------------
# The flow's own scan commands crash on asap7, so the swap is done on the
# database. A rising-edge flip-flop DFFHQNxN becomes SDFHxN of the same
# threshold voltage; D, CLK and QN keep their nets and SE joins the scan enable.
# Flip-flops with an asynchronous clear (the reset synchronizers) have no scan
# twin and stay off the chains. The chains are stitched after the first
# global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "The design has no scan_en port."
}
set enable_net [$scan_enable getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [regexp {^(SDFH|ICG)} $name]} continue
  if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    dict lappend kept $name [$inst getName]
    continue
  }

  set twin [$db findMaster SDFHx$drive$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "No scan twin SDFHx$drive$suffix for [$inst getName]."
  }

  # The twin has two pins more, which swapMaster refuses, so the instance is
  # made anew under its own name with its nets.
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

dict for {name insts} $kept {
  utl::info FLW 923 "[llength $insts] $name flip-flops stay off the chains, such as [lindex $insts 0]."
}
utl::info FLW 924 "Swapped $swapped flip-flops for scan flip-flops."
