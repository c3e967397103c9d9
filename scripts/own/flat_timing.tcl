# -----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the top and its lanes
# -----------------------------------------------------------------------------
# One session times one mode at one corner, so that generated clocks never mix
# corners. The make target own-flat sets the FLAT_* variables read below.

set passed   0
set failures 0

proc result {ok item detail} {
  puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {$ok} {
    incr ::passed
  } else {
    incr ::failures
  }
}

proc finish {} {
  puts [format "%d passed, %d failed" $::passed $::failures]
  exit [expr {$::failures ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set missing {}
foreach name {FLOW_HOME FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  result 0 inputs "not set: $missing"
  finish
}
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set project  [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lanes    [expr {[info exists ::env(FLAT_LANES)] ? $::env(FLAT_LANES) :
                    {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}}]
set with_spef [expr {$::env(FLAT_TOP_SPEF) ne "none" || $::env(FLAT_LANE_SPEF) ne "none"}]
set label    [expr {$with_spef ? "" : " (no parasitics: not a sign-off figure)"}]

switch $corner {
  slow    { set tag SS ; set pll_lib $project/views/clk_pll/clk_pll_ss.lib }
  fast    { set tag FF ; set pll_lib $project/views/clk_pll/clk_pll_ff.lib }
  default { result 0 inputs "corner $corner is neither slow nor fast" ; finish }
}
if {$mode ni {func shift}} {
  result 0 inputs "mode $mode is neither func nor shift"
  finish
}

# The kit's dated Liberty files, as the flow reads them
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib$suffix
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib \
                  $platform/lib/NLDM/fakeram7_128x64.lib $pll_lib

set files [concat $libraries [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
                                   $project/constraints/smem_cluster_$mode.sdc]]
if {$with_spef} {
  lappend files $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF)
}
set unreadable {}
foreach file $files {
  if {![file readable $file]} {
    lappend unreadable $file
  }
}
if {[llength $unreadable]} {
  result 0 inputs "$mode at $corner, missing: $unreadable"
  finish
}
result 1 inputs "$mode at $corner, [llength $libraries] Liberty files, [file tail $::env(FLAT_TOP_NETLIST)] with [llength $lanes] lanes$label"

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design smem_cluster

if {$with_spef} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $project/constraints/smem_cluster_$mode.sdc
set_propagated_clock [all_clocks]

# The lanes' SRAMs have a typical view only, so they take twice the derate,
# as the lane's own constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
file mkdir $::env(FLAT_OUT)
set prefix $::env(FLAT_OUT)/${mode}_${corner}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.hold.rpt

# The top's view-based slack from its sign-off run, where one was made. Its
# figures are plain name and number pairs, so a pattern reads them.
set view {}
if {[info exists ::env(FLAT_REPORT)]} {
  if {[file readable $::env(FLAT_REPORT)]} {
    set handle [open $::env(FLAT_REPORT)]
    foreach {-> key value} [regexp -all -inline -- {"((?:setup|hold)_slack_[A-Za-z0-9]+_[A-Za-z0-9]+_ns)"\s*:\s*(-?[0-9.eE+-]+)} \
                                [read $handle]] {
      dict set view $key $value
    }
    close $handle
    result [expr {[dict size $view] > 0}] "view-based timing" "[dict size $view] slack figures in $::env(FLAT_REPORT)"
  } else {
    result 0 "view-based timing" "not run: no $::env(FLAT_REPORT)"
  }
}

proc last_number {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set numbers [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?} $text]
  if {![llength $numbers]} {
    return ""
  }
  return [lindex $numbers end]
}

# Least slack over the groups of a slack-only report, or "" for none
proc least_slack {file} {
  set handle [open $file]
  set least ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> slack] &&
        ($least eq "" || $slack < $least)} {
      set least $slack
    }
  }
  close $handle
  return $least
}

# Register-to-register paths, inside the lanes and across their edges, are
# judged here. Paths from and to the ports keep the budgets that the top's
# constraints count from the top's own registers, which in a flat netlist
# also take the lanes' registers in, so they are printed but judged only by
# the view-based timing. Times of the ASAP7 libraries are in ps.
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set boundary  [list -through [get_pins -quiet [lmap lane $lanes {string cat $lane /*}]]]
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay {*}$registers -format slack_only > $prefix.$check.groups
  report_checks -path_delay $delay {*}$boundary -format slack_only > $prefix.$check.boundary
  report_checks -path_delay $delay {*}$registers -group_path_count 20 -format full_clock_expanded > $prefix.$check.rpt
  report_worst_slack -$delay -digits 4 > $prefix.$check.wns
  report_tns -$delay -digits 4 > $prefix.$check.tns
  set worst   [least_slack $prefix.$check.groups]
  set across  [least_slack $prefix.$check.boundary]
  set ports   [last_number $prefix.$check.wns]
  set total   [last_number $prefix.$check.tns]
  if {$worst eq "" || $across eq "" || $ports eq "" || $total eq ""} {
    result 0 "$check $mode $corner" "cannot read the slack from $prefix.$check.groups, .boundary, .wns or .tns"
    continue
  }
  set compared "view-based: not run"
  foreach key [dict keys $view "${check}_slack_${mode}_*_ns"] {
    if {[regexp -nocase "_${mode}_(${corner}|${tag}|[string tolower $tag])\[^_\]*_ns\$" $key]} {
      set compared [format "view-based %.3f ns (%s)" [dict get $view $key] $key]
    }
  }
  set ok [expr {$worst >= 0.0}]
  result $ok "$check $mode $corner" [format \
    "registers WNS %.3f ns, across the lane edges %.3f ns; with ports %.3f ns, TNS %.3f ns; %s; paths in %s.%s.rpt%s" \
    [expr {$worst / 1000.0}] [expr {$across / 1000.0}] [expr {$ports / 1000.0}] [expr {$total / 1000.0}] \
    $compared [file tail $prefix] $check $label]
}
finish
