# -----------------------------------------------------------------------------
# report_corner.tcl : timing, ports and cells of a stage at one corner
# -----------------------------------------------------------------------------
# One corner a session, because a generated clock's latency mixes the corners
# that a session holds, and core_clk_out times the memory fabric ports.
set corner $::env(REPORT_CORNER)
set stage  $::env(REPORT_STAGE)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The functional constraints as sign-off reads them, with the test controls
# held. Past the clock tree the port budgets count from its mean arrival.
set routed [expr {$stage ni {3_place}}]
if {$routed} {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(SCAN_CONTROLS_FREE)
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/${stage}_report_$corner.rpt
set report [open $report_file w]
puts $report "stage $stage, corner $corner"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
switch -glob $stage {
  3_* - 4_* {
    estimate_parasitics -placement
  }
  5_1_grt {
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  }
}

# -----------------------------------------------------------------------------
# Cells of the top, without the lanes, the PLL, taps, endcaps and fill
# -----------------------------------------------------------------------------
set counts [dict create cells 0 registers 0 buffers 0 "hold buffers" 0 "clock buffers" 0 macros 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^TAPCELL} $name]} {
    dict incr counts taps
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts cells
    if {[$master isSequential]} {
      dict incr counts registers
    } elseif {[string match hold* [$inst getName]]} {
      dict incr counts "hold buffers"
    } elseif {[string match clkbuf* [$inst getName]]} {
      dict incr counts "clock buffers"
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }
}
puts $report [format "%-28s %8d" "standard cells" [dict get $counts cells]]
foreach kind {registers buffers "hold buffers" "clock buffers"} {
  puts $report [format "%-28s %8d" "  $kind" [dict get $counts $kind]]
}
puts $report [format "%-28s %8d" "taps and endcaps" [dict get $counts taps]]
puts $report [format "%-28s %8d" "lanes and PLL" [dict get $counts macros]]

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------
foreach {label command} {
  "setup worst slack" {report_worst_slack -max}
  "setup TNS"         {report_tns -max}
  "hold worst slack"  {report_worst_slack -min}
  "hold TNS"          {report_tns -min}
} {
  with_output_to_variable figure {{*}$command -digits 1}
  puts $report [format "%-28s %s" $label [lindex [string trim $figure] end]]
}

# -----------------------------------------------------------------------------
# Memory fabric ports against core_clk_out at its pin
# -----------------------------------------------------------------------------
set inputs  [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set outputs [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]
foreach {label direction delay} {
  "mem_* input setup"  from max
  "mem_* input hold"   from min
  "mem_* output setup" to   max
  "mem_* output hold"  to   min
} {
  # Outputs count from the port registers, not from the reset crossing that
  # also reaches mem_req_valid and mem_rsp_ready.
  if {$direction eq "from"} {
    set path [lindex [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1] 0]
  } else {
    set path [lindex [find_timing_paths -from [get_clocks core_clk] -to $outputs -path_delay $delay \
                        -group_path_count 1] 0]
  }
  if {$path eq ""} {
    puts $report [format "%-28s %s" $label "no path"]
    continue
  }
  puts $report [format "%-28s %8.1f  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/${stage}_report_setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/${stage}_report_hold_$corner.rpt
report_checks -from $inputs -path_delay min_max -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${stage}_report_ports_$corner.rpt
report_checks -to $outputs -path_delay min_max -format full_clock_expanded \
  >> $::env(REPORTS_DIR)/${stage}_report_ports_$corner.rpt

# -----------------------------------------------------------------------------
# Routing demand of the placed signal nets
# -----------------------------------------------------------------------------
if {$stage eq "3_place" && $corner eq "slow"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_report_congestion.rpt
}

puts [exec cat $report_file]
