# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top with its lanes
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

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc ps {value} {
  return [format "%+.1f ps" $value]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set missing {}
foreach name {FLOW_HOME FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF
              FLAT_REPORT FLAT_LANE_REPORT FLAT_VIEW_TIMING FLAT_OUT} {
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
set constraints [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "$project/constraints"}]
set sdc      $constraints/smem_cluster_$mode.sdc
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

set view_table $::env(FLAT_VIEW_TIMING)/$mode/$tag/sta.tsv
set files [concat $libraries [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
                                   $sdc $::env(FLAT_REPORT) \
                                   $::env(FLAT_LANE_REPORT) $view_table]]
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
# View-based timing of the top's sign-off
# -----------------------------------------------------------------------------
# The sign-off's table holds the worst path to each endpoint as tab-separated
# fields (slack, side, check, port flag, slack in ns, endpoint, startpoint).
# A path is a port path when either end is one of the top's ports, and it
# crosses a lane edge when it ends or starts on a lane's pin.
proc lane_of {name} {
  foreach lane $::lanes {
    if {[string first $lane/ $name] == 0} {
      return $lane
    }
  }
  return ""
}

proc keep_worst {store key slack start end} {
  upvar $store worst
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start $end]
  }
}

# Slack figures of a sign-off report, in ps. They are plain name and number
# pairs, so a pattern reads them.
proc slack_figures {file} {
  set found {}
  foreach {-> key value} [regexp -all -inline -- {"((?:setup|hold)_slack_[A-Za-z0-9]+_[A-Za-z0-9]+_ns)"\s*:\s*(-?[0-9.eE+-]+)} \
                              [read_text $file]] {
    dict set found $key [expr {$value * 1000.0}]
  }
  return $found
}
set figures      [slack_figures $::env(FLAT_REPORT)]
set lane_figures [slack_figures $::env(FLAT_LANE_REPORT)]

set view {}
set view_errors {}
set view_paths 0
set sides {}
set number 0
foreach line [split [read_text $view_table] "\n"] {
  incr number
  if {[string match "worst\t*" $line]} {
    dict set sides [lindex [split $line "\t"] 1] 1
    continue
  }
  if {![string match "slack\t*" $line]} {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields -> side check flag slack endpoint startpoint
  if {[llength $fields] != 7 || ![string is double -strict $slack] || $endpoint eq "" || $startpoint eq "" ||
      $check ni {setup hold recovery removal {output setup} {output hold}}} {
    lappend view_errors "line $number"
    continue
  }
  incr view_paths
  set check [lindex $check end]
  set slack [expr {$slack * 1000.0}]
  set port [expr {[string first / $endpoint] < 0 || [string first / $startpoint] < 0}]
  if {!$port} {
    keep_worst view $check,internal $slack $startpoint $endpoint
    if {[lane_of $endpoint] ne ""} {
      keep_worst view $check,into $slack $startpoint $endpoint
    }
    if {[lane_of $startpoint] ne ""} {
      keep_worst view $check,out $slack $startpoint $endpoint
    }
  }
}

# The flat session must read the constraints that the view-based run read.
set signed_off ""
regexp -- "\"constraints/smem_cluster_$mode.sdc\"\\s*:\\s*\"(\[0-9a-f\]{64})\"" [read_text $::env(FLAT_REPORT)] -> signed_off
set digest ""
catch {set digest [lindex [exec sha256sum $sdc] 0]}

set figure_keys [list setup_slack_${mode}_${tag}_ns hold_slack_${mode}_${tag}_ns]
set absent {}
foreach key $figure_keys {
  if {![dict exists $figures $key]} {
    lappend absent "$key of the top"
  }
  if {![dict exists $lane_figures $key]} {
    lappend absent "$key of the lane"
  }
}
if {[llength $view_errors]} {
  result 0 "view-based timing" "cannot parse [llength $view_errors] lines of $view_table, first [lindex $view_errors 0]"
} elseif {![dict exists $sides max] || ![dict exists $sides min] || !$view_paths} {
  result 0 "view-based timing" "$view_table has no worst slack or no path section"
} elseif {[llength $absent]} {
  result 0 "view-based timing" "the sign-off reports lack [join $absent {, }]"
} elseif {$signed_off ne $digest} {
  result 0 "view-based timing" "$sdc is not the file that the top's sign-off read ([string range $signed_off 0 15])"
} else {
  lassign $figure_keys setup_key hold_key
  result 1 "view-based timing" [format "%d paths in %s; setup %s at the top and %s in the lane, hold %s and %s" \
    $view_paths $view_table [ps [dict get $figures $setup_key]] [ps [dict get $lane_figures $setup_key]] \
    [ps [dict get $figures $hold_key]] [ps [dict get $lane_figures $hold_key]]]
}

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

# The flow's switches leave scan enable free or drop the driving cells. Clear
# any that the caller's environment holds, so that each mode is timed as the
# sign-off times it.
foreach name {SCAN_CONTROLS_FREE CLUSTER_VIEW_CONSTRAINTS LANE_VIEW_CONSTRAINTS} {
  unset -nocomplain ::env($name)
}

# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The lanes' SRAMs have a typical view only, so they take twice the derate,
# as the lane's own constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# The top's port budgets count from the mean clock arrival at its registers,
# which the flat session takes over the lanes' registers as well. Paths at the
# top's ports are grouped apart, printed, and judged by the view-based timing.
group_path -name top_inputs  -from [all_inputs -no_clocks]
group_path -name top_outputs -to [all_outputs]
set port_groups {top_inputs top_outputs}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------
# Each path of a JSON report as {slack group startpoint endpoint}, in ps
proc paths {file args} {
  report_checks {*}$args -format json > $file
  set text [read_text $file]
  set heads [regexp -all -inline -- \
    {\n\{\n  "type": "[^"]*",\n  "path_group": "([^"]*)",\n  "path_type": "[^"]*",\n  "startpoint": "([^"]*)",\n  "endpoint": "([^"]*)",} $text]
  set slacks [regexp -all -inline -- {\n  "slack": (-?[0-9.eE+-]+)\n\}} $text]
  set count [regexp -all -- {\n  "type": } $text]
  if {[llength $heads] != 4 * $count || [llength $slacks] != 2 * $count} {
    error "cannot parse the paths in $file"
  }
  set found {}
  foreach {-> group start end} $heads {-> slack} $slacks {
    lappend found [list [expr {$slack * 1e12}] $group $start $end]
  }
  return [lsort -real -index 0 $found]
}

# Paths of one check: recovery and removal form the asynchronous group.
proc of_check {found check} {
  set kept {}
  foreach path $found {
    set group [lindex $path 1]
    if {$group in $::port_groups} {
      continue
    }
    if {($group eq "asynchronous") == ($check in {recovery removal})} {
      lappend kept $path
    }
  }
  return $kept
}

proc of_ports {found} {
  lsearch -all -inline -index 1 -regexp $found [join $::port_groups |]
}

proc describe {path} {
  lassign $path slack group start end
  return "[ps $slack] ($start to $end)"
}

# A check passes when its worst flat path is met, or when neither timing has
# a path of that kind.
proc judge {item found view_key note} {
  set view_text "view-based: none"
  if {[dict exists $::view $view_key]} {
    lassign [dict get $::view $view_key] slack start end
    set view_text "view-based [ps $slack]"
  }
  if {![llength $found]} {
    set ok [expr {![dict exists $::view $view_key]}]
    result $ok $item "no flat path, $view_text$note"
    return
  }
  if {![dict exists $::view $view_key]} {
    result 0 $item "flat [describe [lindex $found 0]], but no view-based figure$note"
    return
  }
  result [expr {[lindex $found 0 0] >= 0.0}] $item "flat [describe [lindex $found 0]], $view_text$note"
}

file mkdir $::env(FLAT_OUT)
set prefix $::env(FLAT_OUT)/${mode}_${corner}

# -----------------------------------------------------------------------------
# Setup, hold, recovery and removal
# -----------------------------------------------------------------------------
set checks {setup max recovery max hold min removal min}
if {[catch {
  foreach delay {max min} {
    set worst($delay) [paths $prefix.$delay.json -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
} error]} {
  result 0 "slack $mode $corner" $error
  finish
}

foreach {check delay} $checks {
  set found [of_check $worst($delay) $check]
  set handle [open $prefix.$check.rpt w]
  close $handle
  foreach path $found {
    report_checks -path_delay $delay -path_group [lindex $path 1] -group_path_count 5 \
      -format full_clock_expanded -digits 2 >> $prefix.$check.rpt
  }
  set note ""
  if {$check in {setup hold}} {
    set ports [of_ports $worst($delay)]
    if {[llength $ports]} {
      append note ", top ports [ps [lindex $ports 0 0]] (judged view-based)"
    }
    set key ${check}_slack_${mode}_${tag}_ns
    set top  [expr {[dict exists $figures $key] ? [ps [dict get $figures $key]] : "none"}]
    set lane [expr {[dict exists $lane_figures $key] ? [ps [dict get $lane_figures $key]] : "none"}]
    append note ", sign-off figures top $top, lane $lane"
  }
  judge "$check $mode $corner" $found $check,internal "$note$label"
}

# -----------------------------------------------------------------------------
# Paths across the lane edges, both ways
# -----------------------------------------------------------------------------
# Clock pins carry no data and are left out.
set edge(into) {}
set edge(out)  {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    lappend edge([expr {[get_property $pin direction] eq "input" ? "into" : "out"}]) $pin
  }
}

set table [open $prefix.boundary.tsv w]
puts $table [join {mode corner check direction slack_ps group startpoint endpoint} "\t"]
set handle [open $prefix.boundary.rpt w]
close $handle
foreach direction {into out} {
  set words [expr {$direction eq "into" ? "into lanes" : "out of lanes"}]
  foreach {check delay} $checks {
    if {[catch {
      set found [of_check [paths $prefix.$direction.$delay.json -path_delay $delay -through $edge($direction) \
                             -group_path_count 10 -endpoint_path_count 1] $check]
    } error]} {
      result 0 "$words $check $mode $corner" $error
      continue
    }
    foreach path [lrange $found 0 9] {
      puts $table [join [concat $mode $corner $check $direction [format %.1f [lindex $path 0]] [lrange $path 1 end]] "\t"]
    }
    if {[llength $found]} {
      report_checks -path_delay $delay -through $edge($direction) -path_group [lindex $found 0 1] \
        -format full_clock_expanded -digits 2 >> $prefix.boundary.rpt
    }
    if {$check in {setup hold} || [llength $found] || [dict exists $view $check,$direction]} {
      judge "$words $check $mode $corner" $found $check,$direction ""
    }
  }
}
close $table

# -----------------------------------------------------------------------------
# Arrival and required times at the lanes' pins
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the lane's registers, midway
# between early and late, on the edge that they take.
set lane_registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set lane [lane_of [get_full_name $pin]]
  if {$lane ne ""} {
    dict lappend lane_registers $lane $pin
  }
}

# Rise and fall times, early and late, of one clock's rising launch, "---"
# for none
proc times {command pin clock} {
  if {[catch {with_output_to_variable text {$command -digits 3 $pin}} error]} {
    # A tied pin of the lane has no vertex (STA-0132), so it is not timed.
    if {[string match *STA-0132* $error]} {
      return {--- --- --- ---}
    }
    error "$command [get_full_name $pin]: $error"
  }
  set found {--- --- --- ---}
  foreach line [split [string trim $text] "\n"] {
    if {$line eq ""} {
      continue
    }
    set value {(-?[0-9.]+|---)}
    if {![regexp "^\\((\\S+) (\\^|v)\\) r $value:$value f $value:$value\$" $line -> name edge rise_early rise_late fall_early fall_late]} {
      error "$command [get_full_name $pin]: cannot parse '$line'"
    }
    if {$name eq $clock && $edge eq "^"} {
      set found [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $found
}

proc earliest {values} {
  set numbers [lsearch -all -inline -not -exact $values ---]
  expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "-"}
}

proc latest {values} {
  set numbers [lsearch -all -inline -not -exact $values ---]
  expr {[llength $numbers] ? [tcl::mathfunc::max {*}$numbers] : "-"}
}

set table [open $prefix.lane_pins.tsv w]
puts $table [join {lane pin direction clock clock_mean_ps arrival_early_ps arrival_late_ps required_early_ps required_late_ps} "\t"]
set timed 0
set untimed 0
set problems {}
set means {}
foreach lane $lanes {
  if {![dict exists $lane_registers $lane]} {
    lappend problems "$lane has no registers"
    continue
  }
  set pins [dict get $lane_registers $lane]
  set clocks [lsort -unique [concat {*}[lmap pin $pins { lmap clock [get_property $pin clocks] { get_name $clock } }]]]
  if {[llength $clocks] != 1} {
    lappend problems "$lane registers take [llength $clocks] clocks"
    continue
  }
  set clock [lindex $clocks 0]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  set mean [expr {$sum / [llength $pins]}]
  lappend means $mean
  if {[catch {
    foreach pin [concat $edge(into) $edge(out)] {
      if {[lane_of [get_full_name $pin]] ne $lane} {
        continue
      }
      lassign [times report_arrival $pin $clock] rise_early rise_late fall_early fall_late
      set arrival [list [earliest [list $rise_early $fall_early]] [latest [list $rise_late $fall_late]]]
      lassign [times report_required $pin $clock] rise_early rise_late fall_early fall_late
      set required [list [latest [list $rise_early $fall_early]] [earliest [list $rise_late $fall_late]]]
      if {"-" in [concat $arrival $required]} {
        incr untimed
      } else {
        incr timed
      }
      puts $table [join [concat $lane [string range [get_full_name $pin] [string length $lane/] end] \
                           [get_property $pin direction] $clock [format %.3f $mean] $arrival $required] "\t"]
    }
  } error]} {
    lappend problems $error
  }
}
close $table
if {[llength $problems]} {
  result 0 "lane pins $mode $corner" [join $problems "; "]
} elseif {!$timed} {
  result 0 "lane pins $mode $corner" "no lane pin is timed"
} else {
  result 1 "lane pins $mode $corner" [format "%d pins timed, %d tied or constant; lane clock %.1f to %.1f ps; %s" \
    $timed $untimed [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [file tail $prefix].lane_pins.tsv]
}
finish
