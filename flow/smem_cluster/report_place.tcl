# -----------------------------------------------------------------------------
# report_place.tcl : timing, cells and routing demand after placement
# -----------------------------------------------------------------------------
# One corner a session, so that every figure below belongs to it
set corner $::env(REPORT_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# The functional constraints as sign-off reads them, with the test controls
# held, rather than the flow's copy, which names the slow library
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_report_$corner.rpt
set report [open $report_file w]

# -----------------------------------------------------------------------------
# Cells of the top, without the lanes, the PLL, taps and endcaps
# -----------------------------------------------------------------------------
set counts [dict create cells 0 registers 0 buffers 0 macros 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[$master isSequential]} {
      dict incr counts registers
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      dict incr counts buffers
    }
  }
}
puts $report [format "%-28s %8d" "standard cells" [dict get $counts cells]]
puts $report [format "%-28s %8d" "  registers" [dict get $counts registers]]
puts $report [format "%-28s %8d" "  buffers" [dict get $counts buffers]]
puts $report [format "%-28s %8d" "taps and endcaps" [dict get $counts taps]]
puts $report [format "%-28s %8d" "lanes and PLL" [dict get $counts macros]]

# -----------------------------------------------------------------------------
# Setup and hold, wires estimated from placement and ideal clocks
# -----------------------------------------------------------------------------
estimate_parasitics -placement
foreach {label command} {
  "setup worst slack" {report_worst_slack -max}
  "hold worst slack"  {report_worst_slack -min}
  "setup WNS" {report_wns -max}
  "setup TNS" {report_tns -max}
  "hold WNS"  {report_wns -min}
  "hold TNS"  {report_tns -min}
} {
  with_output_to_variable figure {{*}$command -digits 1}
  puts $report [format "%-28s %s" $label [string trim $figure]]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_report_setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_report_hold_$corner.rpt

# -----------------------------------------------------------------------------
# Routing demand: a global route of the placed signal nets
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_report_congestion.rpt
}

puts [exec cat $report_file]
