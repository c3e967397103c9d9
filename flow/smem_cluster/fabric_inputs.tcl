# -----------------------------------------------------------------------------
# fabric_inputs.tcl : memory fabric input nets held from repair
# -----------------------------------------------------------------------------
# The nets from each mem_* input pin through its buffers to the first register
# or gate that takes more than one of them.
proc fabric_input_nets {} {
  set nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match mem_* [$port getName]] || [$port getIoType] ne "INPUT"} {
      continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [$iterm getInst]
        }
      }
      if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMaster] isSequential] ||
          [set output [[lindex $sinks 0] findITerm Y]] eq "NULL"} {
        break
      }
      set net [$output getNet]
    }
  }
  return $nets
}

proc hold_fabric_inputs {state} {
  set nets [fabric_input_nets]
  foreach net $nets {
    $net setDoNotTouch $state
  }
  return [llength $nets]
}
