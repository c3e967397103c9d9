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

proc get_ports_or_pins {name} {
  expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}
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

# Port groups of the top, by interface. Clock inputs carry no data and belong
# to none; every other port must fall in exactly one.
set interfaces {
  read_in      {read_in_*}
  seed_out     {seed_out_*}
  mem_req      {mem_req_*}
  mem_rsp      {mem_rsp_*}
  ahb          {ahb_*}
  resets       {*_rst_n}
  scan         {scan_* test_mode}
  core_clk_out {core_clk_out}
}

proc interface_of {port} {
  set found {}
  dict for {name patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# A port delay of the sign-off's table as records {command port clock side
# value reference}, one a side, in ps; empty where a field is not understood.
proc signed_delay {fields} {
  set fields [lassign $fields command value]
  set clock ""
  set reference ""
  set port ""
  set sides {min max}
  while {[llength $fields]} {
    set fields [lassign $fields word]
    switch -glob -- $word {
      -clock         { set fields [lassign $fields clock] }
      -reference_pin { set fields [lassign $fields reference] }
      -min - -max    { set sides [string range $word 1 end] }
      -add_delay     {}
      ports:*        { if {$port ne ""} { return "" } ; set port [string range $word 6 end] }
      default        { return "" }
    }
  }
  if {![string is double -strict $value] || ![regsub {^clocks:} $clock {} clock] || $port eq "" ||
      ($reference ne "" && ![regsub {^pins:} $reference {} reference])} {
    return ""
  }
  return [lmap side $sides { list $command $port $clock $side [expr {$value * 1000.0}] $reference }]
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

# The table also holds each port delay as the sign-off's session held it, the
# clocks with their masters and sources, and the clock arrival at every
# reference pin and at the source of every generated clock (reference or
# origin, clock, pin, ns).
set view {}
set view_errors {}
set view_paths 0
set sides {}
set references {}
set origins {}
set generated {}
set signed_delays {}
set reference_errors {}
set number 0
foreach line [split [read_text $view_table] "\n"] {
  incr number
  if {[string match "worst\t*" $line]} {
    dict set sides [lindex [split $line "\t"] 1] 1
    continue
  }
  if {[string match "clock\t*" $line]} {
    set fields [split $line "\t"]
    lassign $fields -> clock period master
    if {[llength $fields] < 5 || ![string is double -strict $period]} {
      lappend reference_errors "line $number"
    } elseif {$master ne ""} {
      dict set generated $clock [lrange $fields 4 end]
    }
    continue
  }
  if {[regexp "^(reference|origin)\t" $line -> kind]} {
    set fields [split $line "\t"]
    lassign $fields -> clock pin latency
    if {[llength $fields] != 4 || ![string is double -strict $latency] || $pin eq ""} {
      lappend reference_errors "line $number"
    } else {
      dict set [expr {$kind eq "reference" ? "references" : "origins"}] $pin $clock [expr {$latency * 1000.0}]
    }
    continue
  }
  if {[regexp "^sdc\t(set_input_delay|set_output_delay)\t" $line]} {
    set records [signed_delay [lrange [split $line "\t"] 1 end]]
    if {![llength $records]} {
      lappend reference_errors "line $number"
    }
    lappend signed_delays {*}$records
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
    continue
  }
  foreach end [list $startpoint $endpoint] {
    if {[string first / $end] < 0} {
      foreach name [interface_of $end] {
        keep_worst view port,$name,$side $slack $startpoint $endpoint
      }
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

# The top's port budgets count from the clock's arrival at the register
# nearest the mean at its registers, which the sign-off took with the lanes as
# macros. Read flat after the tree, the constraints would take the mean over
# the lanes' registers too, and the core clock's reference would move by the
# lanes' later latency. They are read as before the tree instead, so that no
# register is picked here, and each budget takes the sign-off's register
# further below.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# The lanes' SRAMs have a typical view only, so they take twice the derate,
# as the lane's own constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# Paths at the top's ports are grouped apart from the rest, and judged by
# interface further below.
group_path -name top_inputs  -from [all_inputs -no_clocks]
group_path -name top_outputs -to [all_outputs]
set port_path_groups {top_inputs top_outputs}

# -----------------------------------------------------------------------------
# Port budgets against the sign-off's reference registers
# -----------------------------------------------------------------------------
file mkdir $::env(FLAT_OUT)
set prefix $::env(FLAT_OUT)/${mode}_${corner}

# Port delays as the session holds them, records as above
proc session_delays {file} {
  write_sdc -digits 6 $file
  set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]*)\}\]( -min| -max)?( -add_delay)?( -reference_pin \[get_pins \{([^\}]*)\}\])? \[get_ports \{([^\}]*)\}\]$}
  set found {}
  foreach line [split [read_text $file] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp -- $pattern $line -> command value clock side -> -> reference port] || ![string is double -strict $value]} {
      error "cannot parse '$line' in $file"
    }
    foreach one [expr {$side eq "" ? {min max} : [string trim $side " -"]}] {
      lappend found [list $command $port $clock $one $value $reference]
    }
  }
  return $found
}

# Differences between two sets of records, in words
proc compare_delays {held wanted} {
  set keyed {}
  foreach record $held {
    dict set keyed [lrange $record 0 3] [lrange $record 4 5]
  }
  set differing {}
  foreach record $wanted {
    set key [lrange $record 0 3]
    if {![dict exists $keyed $key]} {
      lappend differing "[join $key { }] not held"
      continue
    }
    lassign [dict get $keyed $key] value reference
    if {abs($value - [lindex $record 4]) > 0.01 || $reference ne [lindex $record 5]} {
      lappend differing "[join $key { }] held as [dict get $keyed $key]"
    }
    dict unset keyed $key
  }
  foreach key [dict keys $keyed] {
    lappend differing "[join $key { }] not in the sign-off's table"
  }
  return $differing
}

# The sign-off counted each of these budgets from the clock's arrival at the
# register nearest the mean, and recorded the register and that arrival,
# midway between early and late. The flat session must clock the register
# alike, within a quarter of the hold uncertainty, or the budgets would count
# from another point. The nearest register can lie more than that from the
# mean (2.2 ps in release 1.5's top), while the budgets count from the mean
# itself. Each port group's slacks are therefore charged with the largest
# offset of the clocks that its budgets count from, on both sides, and a
# recorded arrival beyond the hold uncertainty of the mean marks a table of
# another layout or clock.
set reference_tolerance 2.0
set mean_tolerance      8.0
set problems {}
set latencies {}
set offsets {}
set counted 0
foreach record $signed_delays {
  lassign $record command port clock side value reference
  if {$reference eq ""} {
    continue
  }
  incr counted
  if {![dict exists $references $reference $clock]} {
    lappend problems "no recorded arrival of $clock at $reference"
  } else {
    dict set latencies $clock $reference [dict get $references $reference $clock]
  }
}
if {[llength $reference_errors]} {
  lappend problems "cannot parse [llength $reference_errors] lines of $view_table, first [lindex $reference_errors 0]"
}
if {!$counted} {
  lappend problems "$view_table holds no port delay counted from a reference register"
}

set report_text [read_text $::env(FLAT_REPORT)]
set arrivals {}
dict for {clock pins} $latencies {
  set key clock_arrival_${clock}_${mode}_${tag}_ns
  if {![regexp -- "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $report_text -> mean] || ![string is double -strict $mean]} {
    lappend problems "the top's report lacks $key"
    continue
  }
  set mean [expr {$mean * 1000.0}]
  dict for {pin latency} $pins {
    if {[catch {lassign [times report_arrival [get_pins $pin] $clock] early late} error]} {
      lappend problems $error
      continue
    }
    if {"---" in [list $early $late]} {
      lappend problems "$clock does not reach $pin flat"
      continue
    }
    set flat [expr {($early + $late) / 2.0}]
    lappend arrivals [format "%s %.1f ps at %s (mean %.1f, flat %.1f)" $clock $latency $pin $mean $flat]
    set offset [expr {abs($latency - $mean)}]
    if {![dict exists $offsets $clock] || $offset > [dict get $offsets $clock]} {
      dict set offsets $clock $offset
    }
    if {abs($latency - $mean) > $mean_tolerance} {
      lappend problems [format "%s arrives at %s %.1f ps in the sign-off, %+.1f ps from the mean" $clock $pin $latency \
                          [expr {$latency - $mean}]]
    }
    if {abs($flat - $latency) > $reference_tolerance} {
      lappend problems [format "%s arrives at %s %.1f ps flat, %.1f ps in the sign-off" $clock $pin $flat $latency]
    }
  }
}

# The constraints as read must hold the sign-off's delays but for the
# reference. The ports of those budgets then lose their delays and take them
# again against the sign-off's register.
if {![llength $problems] && [catch {
  set plain [lmap record $signed_delays { lreplace $record 5 5 "" }]
  set differing [compare_delays [session_delays $prefix.port_delays.sdc] $plain]
  if {[llength $differing]} {
    error "[llength $differing] port delays as read differ from the sign-off's, first [lindex $differing 0]"
  }
  set counting {}
  foreach record $signed_delays {
    lassign $record command port clock side value reference
    if {$reference ne ""} {
      dict set counting $port $clock 1
    }
  }
  dict for {port clocks} $counting {
    set target [get_ports $port]
    if {[llength $target] != 1} {
      error "port $port of the sign-off's table is not in the netlist"
    }
    foreach clock [dict keys $clocks] {
      unset_[expr {[get_property $target direction] eq "input" ? "input" : "output"}]_delay -clock $clock $target
    }
  }
  foreach record $signed_delays {
    lassign $record command port clock side value reference
    if {![dict exists $counting $port]} {
      continue
    }
    set options [list -clock $clock -$side -add_delay]
    if {$reference ne ""} {
      set pin [get_pins $reference]
      if {[llength $pin] != 1} {
        error "reference register $reference is not in the netlist"
      }
      lappend options -reference_pin $pin
    }
    $command $value {*}$options [get_ports $port]
  }
  set differing [compare_delays [session_delays $prefix.port_delays.sdc] $signed_delays]
  if {[llength $differing]} {
    error "[llength $differing] port delays differ from the sign-off's, first [lindex $differing 0]"
  }
} error]} {
  lappend problems $error
}

set distinct {}
foreach problem $problems {
  if {$problem ni $distinct} {
    lappend distinct $problem
  }
}
set problems $distinct
set references_ok [expr {![llength $problems]}]
if {$references_ok} {
  result 1 "port references" "[join $arrivals {; }]; [llength $signed_delays] port delays (one a side) as signed off, $counted of them against these registers"
} else {
  result 0 "port references" [join $problems "; "]
}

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
    if {$group in $::port_path_groups} {
      continue
    }
    if {($group eq "asynchronous") == ($check in {recovery removal})} {
      lappend kept $path
    }
  }
  return $kept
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
    set key ${check}_slack_${mode}_${tag}_ns
    set top  [expr {[dict exists $figures $key] ? [ps [dict get $figures $key]] : "none"}]
    set lane [expr {[dict exists $lane_figures $key] ? [ps [dict get $lane_figures $key]] : "none"}]
    append note ", sign-off figures top $top, lane $lane"
  }
  judge "$check $mode $corner" $found $check,internal "$note$label"
}

# -----------------------------------------------------------------------------
# Paths at the top's ports, by interface
# -----------------------------------------------------------------------------
# Each side takes every check of its kind: setup, recovery and bounded delays
# on the late side, hold and removal on the early one. The flat path alone
# decides.
set members {}
set outside {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set found [interface_of $name]
  if {[llength $found] != 1} {
    lappend outside $name
    continue
  }
  dict lappend members [lindex $found 0] $port
}
if {[llength $outside]} {
  result 0 "port groups $mode $corner" "[llength $outside] ports in no group or in two, first [lindex $outside 0]"
}

# Each check of a JSON report as {slack group startpoint endpoint launch
# capture reconvergence}, in ps
proc port_checks {file args} {
  report_checks {*}$args -format json > $file
  set text [read_text $file]
  set blocks [lrange [split [string map [list "\n\{\n  \"type\": " \x01] $text] \x01] 1 end]
  if {[llength $blocks] != [regexp -all -- {\n  "type": } $text]} {
    error "cannot parse the paths in $file"
  }
  set found {}
  foreach block $blocks {
    set fields {}
    foreach field {path_group startpoint endpoint source_clock target_clock} {
      set value ""
      regexp -- "\n  \"$field\": \"(\[^\"\]*)\"" $block -> value
      lappend fields $value
    }
    set crpr 0.0
    regexp -- {\n  "crpr": (-?[0-9.eE+-]+)} $block -> crpr
    if {![regexp -- {\n  "slack": (-?[0-9.eE+-]+)} $block -> slack] || [lindex $fields 1] eq "" || [lindex $fields 2] eq ""} {
      error "cannot parse the paths in $file"
    }
    lappend found [list [expr {$slack * 1e12}] {*}$fields [expr {$crpr * 1e12}]]
  }
  return [lsort -real -index 0 $found]
}

# The worst path of a side as {slack startpoint endpoint}. More paths are read
# until the last one read in each group is no worse than the worst one found.
proc worst_port_path {file delay filter} {
  set count 16
  while {1} {
    set found [port_checks $file -path_delay $delay {*}$filter -group_path_count $count -endpoint_path_count 1]
    set worst {}
    set groups {}
    set last {}
    foreach path $found {
      lassign $path slack group start end
      dict incr groups $group
      dict set last $group $slack
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $start $end]
      }
    }
    set done 1
    dict for {group number} $groups {
      if {$number >= $count && [dict get $last $group] < [lindex $worst 0]} {
        set done 0
      }
    }
    if {$done} {
      return $worst
    }
    set count [expr {$count * 4}]
  }
}

set table [open $prefix.ports.tsv w]
puts $table [join {mode corner group side slack_ps offset_ps startpoint endpoint} "\t"]
set handle [open $prefix.ports.rpt w]
close $handle
# A clock forwarded at an output is no data, and nothing outside samples it.
# The router's timer still times it against its own delay to the core clock,
# which is only there to constrain the port: in shift, half a period, which
# the clock's falling edge can never meet. A group of such ports is judged by
# the clock's arrival at them instead, which the memory ports' budgets count
# from.
set referenced {}
foreach record $signed_delays {
  lassign $record command port clock side value reference
  if {$reference ne ""} {
    dict lappend referenced $port $clock
  }
}

dict for {name patterns} $interfaces {
  set inputs {}
  set outputs {}
  set clocked {}
  if {![dict exists $members $name]} {
    result 0 "$name $mode $corner" "no port of the top matches [join $patterns { or }]"
    continue
  }

  # Reference offset charged to the group
  set charge 0.0
  foreach port [dict get $members $name] {
    set port_name [get_full_name $port]
    if {![dict exists $referenced $port_name]} {
      continue
    }
    foreach clock [dict get $referenced $port_name] {
      if {[dict exists $offsets $clock] && [dict get $offsets $clock] > $charge} {
        set charge [dict get $offsets $clock]
      }
    }
  }
  foreach port [dict get $members $name] {
    if {[dict exists $origins [get_full_name $port]]} {
      lappend clocked $port
    } elseif {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set sides [expr {[llength $inputs] + [llength $outputs] ? {setup max hold min} : {}}]

  foreach {side delay} $sides {
    set item "$name $side $mode $corner"
    if {!$references_ok} {
      result 0 $item "not judged, the port budgets lack the sign-off's reference"
      continue
    }
    set found {}
    set filters {}
    if {[llength $inputs]} {
      lappend filters [list -from $inputs]
    }
    if {[llength $outputs]} {
      lappend filters [list -to $outputs]
    }
    if {[catch {
      foreach filter $filters {
        set path [worst_port_path $prefix.ports.json $delay $filter]
        if {[llength $path]} {
          lappend found $path
          lassign $path slack start end
          report_checks -path_delay $delay -from [get_ports_or_pins $start] -to [get_ports_or_pins $end] \
            -format full_clock_expanded -digits 2 >> $prefix.ports.rpt
        }
      }
    } error]} {
      result 0 $item $error
      continue
    }
    set found [lsort -real -index 0 $found]
    set view_key port,$name,$delay
    set view_text "view-based: none"
    if {[dict exists $view $view_key]} {
      set view_text "view-based [ps [lindex [dict get $view $view_key] 0]]"
    }
    if {![llength $found]} {
      result [expr {![dict exists $view $view_key]}] $item "no flat path, $view_text$label"
      continue
    }
    lassign [lindex $found 0] raw start end
    set slack [expr {$raw - $charge}]
    puts $table [join [list $mode $corner $name $side [format %.1f $slack] [format %.1f $charge] $start $end] "\t"]
    result [expr {$slack >= 0.0}] $item [format "flat %s (%s to %s, %s less %.1f ps of reference offset), %s%s" \
      [ps $slack] $start $end [ps $raw] $charge $view_text $label]
  }

  foreach port $clocked {
    set pin [get_full_name $port]
    set item "$name $mode $corner"
    if {[catch {
      set own {}
      foreach {side delay} {setup max hold min} {
        foreach path [paths $prefix.ports.json -path_delay $delay -to $port -group_path_count 1 -endpoint_path_count 1] {
          lappend own "$side [ps [lindex $path 0]]"
        }
        report_checks -path_delay $delay -to $port -format full_clock_expanded -digits 2 >> $prefix.ports.rpt
      }
    } error]} {
      result 0 $item $error
      continue
    }
    set note [join $own ", "]
    dict for {clock latency} [dict get $origins $pin] {
      lassign [times report_arrival $port $clock] early late
      if {"---" in [list $early $late]} {
        result 0 $item "$clock does not reach $pin flat"
        continue
      }
      set flat [expr {($early + $late) / 2.0}]
      result [expr {abs($flat - $latency) <= $reference_tolerance}] $item \
        [format "%s at its pin %.1f ps flat, %.1f ps in the sign-off; as its own data, not judged: %s" \
           $clock $flat $latency [expr {$note eq "" ? "no path" : $note}]]
    }
  }
}
close $table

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
