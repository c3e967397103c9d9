# -----------------------------------------------------------------------------
# cell_classes.tcl : cell counts of a final database by class
# -----------------------------------------------------------------------------

read_db $::env(RECORDS_ODB)

set block [ord::get_db_block]
set out   [open $::env(RECORDS_OUT) w]

# Interface groups of the macros' pins and of the level's own ports, in the
# order tried. A pin that no pattern takes goes to a group named after its
# macro, and a port to "other ports".
set macro_groups {
  dispatch {^dispatch_}
  fill     {^fill_}
  miss     {^miss_}
  result   {^result_}
  config   {^(cfg|status)_}
  test     {^(scan_|test_mode$|rst_n$)}
}
set port_groups {
  memory {^(mem_|core_clk_out$)}
  read   {^read_in_}
  seed   {^seed_out_}
  ahb    {^ahb_}
  test   {^(scan_|test_mode$|[a-z_]*rst_n$)}
}

# -----------------------------------------------------------------------------
# Cell kinds
# -----------------------------------------------------------------------------
proc kind {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} { return macro }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name -> physical]} { return [string tolower $physical] }
  if {[regexp {^ICG} $name]} { return gate }
  if {[$master isSequential]} { return register }
  if {[regexp {^TIE} $name]} { return tie }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} { return buffer }
  return logic
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne $direction || [$iterm isSpecial]} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend found $iterm
  }
  return $found
}

proc drivers {net} {
  lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "OUTPUT"} continue; $iterm getInst }
}

proc sinks {net} {
  lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; $iterm getInst }
}

set total 0
foreach inst [$block getInsts] {
  set kind_of($inst) [kind $inst]
  if {$kind_of($inst) ni {macro filler decap tapcell}} { incr total }
}

# Unit of a register: the first part of its name, where that names an
# instance of the RTL
proc unit {inst} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[.\[/]} [$inst getName] -> unit]} { return $unit }
  return "no unit"
}

# A net by its port, or by the pin that drives it
proc source_name {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return [$net getName]
}

# -----------------------------------------------------------------------------
# Clock trees: back from every clock pin through buffers and gates to the
# source, then forward from each source through buffers and gates
# -----------------------------------------------------------------------------
set roots {}
foreach inst [$block getInsts] {
  if {$kind_of($inst) ni {register gate}} continue
  foreach iterm [signal_iterms $inst INPUT] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    while {1} {
      set driver [lindex [drivers $net] 0]
      if {$driver eq "" || $kind_of($driver) ni {buffer gate}} break
      set net [[lindex [signal_iterms $driver INPUT] 0] getNet]
      if {$kind_of($driver) eq "gate"} {
        foreach input [signal_iterms $driver INPUT] {
          if {[[$input getMTerm] getSigType] eq "CLOCK"} { set net [$input getNet] }
        }
      }
    }
    dict set roots [source_name $net] $net
  }
}

array set clock_of {}
dict for {root_name root} $roots {
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach sink [sinks $net] {
      if {$kind_of($sink) ni {buffer gate} || [info exists clock_of($sink)]} continue
      set clock_of($sink) $root_name
      foreach output [signal_iterms $sink OUTPUT] { lappend pending [$output getNet] }
    }
  }
}

# -----------------------------------------------------------------------------
# Repeater chains on the macros' pins and on the ports
# -----------------------------------------------------------------------------
proc group_of {name groups fallback} {
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} { return $group }
  }
  return $fallback
}

# Marks every buffer on the chain that drives net, back to its source.
proc mark_back {net label} {
  global kind_of clock_of bus_of
  while {1} {
    set driver [lindex [drivers $net] 0]
    if {$driver eq "" || $kind_of($driver) ne "buffer" || [info exists clock_of($driver)]} return
    dict set bus_of($driver) $label 1
    set net [[lindex [signal_iterms $driver INPUT] 0] getNet]
  }
}

# Marks every buffer of the tree that net drives, out to its loads.
proc mark_forward {net label} {
  global kind_of clock_of bus_of
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach sink [sinks $net] {
      if {$kind_of($sink) ne "buffer" || [info exists clock_of($sink)]} continue
      if {[info exists bus_of($sink)] && [dict exists $bus_of($sink) $label]} continue
      dict set bus_of($sink) $label 1
      lappend pending [[lindex [signal_iterms $sink OUTPUT] 0] getNet]
    }
  }
}

array set bus_of {}
foreach inst [$block getInsts] {
  if {$kind_of($inst) ne "macro"} continue
  set master_name [[$inst getMaster] getName]
  foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set label "$master_name [group_of $pin $macro_groups $master_name]"
    if {[$iterm getIoType] eq "INPUT"} {
      mark_back [$iterm getNet] $label
    } else {
      mark_forward [$iterm getNet] $label
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set label "ports [group_of [$bterm getName] $port_groups other]"
  if {[$bterm getIoType] eq "INPUT"} {
    mark_forward $net $label
  } else {
    mark_back $net $label
  }
}

# A buffer on the chains of several groups is counted once, under all of them.
proc bus_label {inst} {
  global bus_of
  if {![info exists bus_of($inst)]} { return "" }
  join [lsort [dict keys $bus_of($inst)]] " + "
}

# -----------------------------------------------------------------------------
# Units of the combinational cells: the units whose registers they feed, and
# for cells that feed none, the units whose registers feed them
# -----------------------------------------------------------------------------
set units {}
foreach inst [$block getInsts] {
  if {$kind_of($inst) eq "register"} { dict lappend units [unit $inst] $inst }
}

proc cone {registers direction} {
  global kind_of
  set seen {}
  set pending {}
  foreach register $registers {
    if {$direction eq "back"} {
      foreach iterm [signal_iterms $register INPUT] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { lappend pending [$iterm getNet] }
      }
    } else {
      foreach iterm [signal_iterms $register OUTPUT] { lappend pending [$iterm getNet] }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set next [expr {$direction eq "back" ? [drivers $net] : [sinks $net]}]
    foreach inst $next {
      if {$kind_of($inst) ni {logic buffer tie} || [dict exists $seen $inst]} continue
      dict set seen $inst 1
      set side [expr {$direction eq "back" ? "INPUT" : "OUTPUT"}]
      foreach iterm [signal_iterms $inst $side] { lappend pending [$iterm getNet] }
    }
  }
  return $seen
}

array set fed {}
array set feeding {}
dict for {unit registers} $units {
  foreach inst [dict keys [cone $registers back]] { lappend fed($inst) $unit }
  foreach inst [dict keys [cone $registers forward]] { lappend feeding($inst) $unit }
}

proc logic_unit {inst} {
  global fed feeding
  if {[info exists fed($inst)]} {
    set units $fed($inst)
  } elseif {[info exists feeding($inst)]} {
    set units $feeding($inst)
  } else {
    return "no register"
  }
  if {[llength $units] == 1} { return [lindex $units 0] }
  return "several units"
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
array set count {}
proc add {class group} {
  global count
  if {![info exists count($class\t$group)]} { set count($class\t$group) 0 }
  incr count($class\t$group)
}

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  switch $kind_of($inst) {
    macro    { add macro $master }
    filler   { add physical fill }
    decap    { add physical decap }
    tapcell  { add physical tap }
    tie      { add tie [logic_unit $inst] }
    register {
      set style [expr {[regexp {^SDF} $master] ? "scan" : "plain"}]
      add "register $style" [unit $inst]
    }
    gate {
      add "clock gate" [expr {[info exists clock_of($inst)] ? $clock_of($inst) : "off the trees"}]
    }
    buffer {
      set bus [bus_label $inst]
      if {[info exists clock_of($inst)]} {
        set style [expr {[regexp {^(INV|CKINV)} $master] ? "inverter" : "buffer"}]
        add "clock $style" $clock_of($inst)
      } elseif {[regexp {^(input|output)\d+$} $name -> side] && $bus ne ""} {
        add "port buffer" "$side [lindex [split $bus " "] 1]"
      } elseif {[regexp {^hold\d+$} $name]} {
        add "hold buffer" [expr {$bus eq "" ? "between registers" : $bus}]
      } elseif {$bus ne ""} {
        add repeater $bus
      } elseif {![regexp {^_\d+_$} $name]} {
        add repeater "between registers"
      } else {
        add logic [logic_unit $inst]
      }
    }
    default { add logic [logic_unit $inst] }
  }
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
puts $out "cells\t$total"
foreach key [lsort [array names count]] {
  puts $out "$key\t$count($key)"
}
close $out
