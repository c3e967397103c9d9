# -----------------------------------------------------------------------------
# chip_timing.tcl : cluster port slacks through its timing view
# -----------------------------------------------------------------------------
foreach library $::env(CHIP_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHIP_NETLIST)
link_design $::env(CHIP_TOP)

read_sdc $::env(CHIP_SDC)
set_cmd_units -time ps

# -----------------------------------------------------------------------------
# Worst path of each port, setup and hold
# -----------------------------------------------------------------------------
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

set report [open $::env(CHIP_REPORT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [join [list port $name $direction $check untimed - -] \t]
      continue
    }
    set path [lindex $paths 0]
    puts $report [join [list port $name $direction $check [get_property $path slack] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]] \t]
  }
}
puts $report end
close $report
