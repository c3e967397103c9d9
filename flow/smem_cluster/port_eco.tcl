# -----------------------------------------------------------------------------
# port_eco.tcl : hold buffers trimmed on the memory request outputs
# -----------------------------------------------------------------------------
# Runs on the routed database before fill. Hold repair after global routing
# reads the request outputs' hold at the fast corner about 50 ps worse than
# the extraction of the routed layout does, and pads each of them with three
# to five buffers, which cost about 33 ps of setup apiece at the slow corner.
# With the routed layout extracted, buffers nearest the port are taken out of
# an output's path while its setup is below PORT_ECO_SETUP_PS, as long as its
# hold stays at PORT_ECO_HOLD_PS or more. Only buffers whose output reaches
# the port alone are taken, and their nets are routed again.

set setup_target $::env(PORT_ECO_SETUP_PS)
set hold_target  $::env(PORT_ECO_HOLD_PS)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extraction of the routed layout at both corners
# -----------------------------------------------------------------------------
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set_propagated_clock [all_clocks]
extract_routed $::env(RESULTS_DIR)/5_2_route_eco.spef

set ports [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]

proc port_slack {port delay corner} {
  get_property [lindex [find_timing_paths -to $port -path_delay $delay -scenes $corner] 0] slack
}

# Hold buffers along the worst path to a port, from the port back, each with
# its delay on that path
proc hold_buffers {port delay corner} {
  set buffers {}
  set previous 0.0
  foreach point [get_property [lindex [find_timing_paths -to $port -path_delay $delay -scenes $corner] 0] points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $name]} {
        set buffers [linsert $buffers 0 $name [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $buffers
}

# A buffer may go when its output, and every single-load net after it, leads
# to the port alone
proc leads_to_port_alone {inst port_name} {
  while {1} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port_name}]
    }
    set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Y]]
    if {[llength [$net getBTerms]] != 0 || [llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst findITerm Y] eq "NULL"} {
      return 0
    }
  }
}

# -----------------------------------------------------------------------------
# Buffers to take out
# -----------------------------------------------------------------------------
set removed {}
set report [open $::env(REPORTS_DIR)/port_eco.rpt w]
puts $report [format "%-18s %9s %9s %7s %9s %9s" port "setup" "hold" "buffers" "setup_to" "hold_to"]
foreach port $ports {
  set name  [get_full_name $port]
  set setup [port_slack $port max slow]
  set hold  [port_slack $port min fast]
  set slow_delays [hold_buffers $port max slow]
  set fast_delays [dict create {*}[hold_buffers $port min fast]]
  set taken 0
  set setup_after $setup
  set hold_after  $hold
  foreach {buffer slow_delay} $slow_delays {
    if {$setup_after >= $setup_target || ![dict exists $fast_delays $buffer]} {
      break
    }
    set fast_delay [dict get $fast_delays $buffer]
    if {$hold_after - $fast_delay < $hold_target} {
      break
    }
    set inst [$block findInst $buffer]
    if {![leads_to_port_alone $inst $name]} {
      break
    }
    lappend removed $buffer
    set setup_after [expr {$setup_after + $slow_delay}]
    set hold_after  [expr {$hold_after - $fast_delay}]
    incr taken
  }
  puts $report [format "%-18s %9.1f %9.1f %7d %9.1f %9.1f" $name $setup $hold $taken $setup_after $hold_after]
}

# -----------------------------------------------------------------------------
# Netlist edits and routing of the nets that changed
# -----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched {}
foreach buffer $removed {
  set inst    [$block findInst $buffer]
  set driven  [[$inst findITerm A] getNet]
  set dropped [[$inst findITerm Y] getNet]
  set loads   [lsearch -all -inline -not [$dropped getITerms] [$inst findITerm Y]]
  foreach net [list $driven $dropped] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  odb::dbNet_destroy $dropped
  dict set touched [$driven getName] 1
}
dict for {net_name unused} $touched {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 980 "[llength $removed] hold buffers taken out of the memory request outputs, [dict size $touched] nets routed again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/port_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 981 "Routing after the port ECO left $violations violations."
}

# -----------------------------------------------------------------------------
# Result on the extraction of the edited layout
# -----------------------------------------------------------------------------
extract_routed $::env(RESULTS_DIR)/5_2_route_eco.spef
set worst_setup 1e9
set worst_hold  1e9
foreach port $ports {
  set worst_setup [expr {min($worst_setup, [port_slack $port max slow])}]
  set worst_hold  [expr {min($worst_hold, [port_slack $port min fast])}]
}
puts $report [format "after: request outputs' setup %.1f ps (slow), hold %.1f ps (fast)" $worst_setup $worst_hold]
close $report
utl::info FLW 982 [format "Request outputs after the port ECO: setup %.1f ps, hold %.1f ps." $worst_setup $worst_hold]
