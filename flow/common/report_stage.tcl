# -----------------------------------------------------------------------------
# report_stage.tcl : timing, cells and area of a saved stage
# -----------------------------------------------------------------------------
# Reads REPORT_STAGE.odb with the stage's own constraints at every corner and
# writes the figures of a run: slack by corner, the worst setup paths with
# their depth, cells by kind and threshold voltage, and utilization.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed stage brings its extracted parasitics.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------
puts "stage $stage"
puts [format "%-6s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold worst"]
foreach corner $::env(CORNERS) {
  set setup [find_timing_paths -path_delay max -scenes $corner -group_path_count 1]
  set hold  [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
  set tns 0.0
  foreach end [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  puts [format "%-6s %12.1f %12.1f %12.1f" $corner \
          [get_property [lindex $setup 0] slack] $tns [get_property [lindex $hold 0] slack]]
}

# -----------------------------------------------------------------------------
# Worst setup paths at the slow corner
# -----------------------------------------------------------------------------
# Depth counts the cells that the path passes, repeaters among them.
puts "\nworst setup paths, slow corner (ps)"
set path_count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 10}]
foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $path_count \
               -endpoint_path_count 1 -sort_by_slack] {
  set cells 0
  set repeaters 0
  foreach point [lrange [get_property $end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    incr cells
    set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr repeaters
    }
  }
  puts [format "%8.1f  %3d cells (%2d repeaters)  %s -> %s" [get_property $end slack] $cells $repeaters \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# -----------------------------------------------------------------------------
# Cells by kind, threshold voltage and area
# -----------------------------------------------------------------------------
set kinds {}
set voltages {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -regexp -- $name {
    {^(FILLER|DECAP)} { set kind fill }
    {^TAPCELL}  { set kind tap }
    {^SDF}      { set kind "scan flip-flop" }
    {^DFF}      { set kind "flip-flop" }
    {^ICG}      { set kind "clock gate" }
    {^TIE}      { set kind tie }
    {^HB}       { set kind "hold buffer" }
    {^(BUF|INV)} {
      set kind [expr {[string match clkbuf* [$inst getName]] ? "clock buffer" :
                      [string match hold* [$inst getName]] ? "hold buffer" : "repeater"}]
    }
    default     { set kind logic }
  }
  if {[$master isBlock]} {
    set kind macro
  }
  dict incr kinds $kind
  if {$kind eq "macro"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$kind ne "fill"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {$kind ni {macro tap fill} && [regexp {_(R|L|SL)$} $name -> voltage]} {
    dict incr voltages [dict get {R RVT L LVT SL SLVT} $voltage]
  }
}

puts "\ncells by kind"
set total 0
dict for {kind count} $kinds {
  puts [format "  %-16s %7d" $kind $count]
  incr total $count
}
set placed $total
foreach kind {macro tap fill} {
  if {[dict exists $kinds $kind]} {
    set placed [expr {$placed - [dict get $kinds $kind]}]
  }
}
puts [format "  %-16s %7d (%d without taps, fill and macros)" total $total $placed]

puts "\nthreshold voltages (cells without taps, fill and macros)"
dict for {voltage count} $voltages {
  puts [format "  %-5s %7d  %5.1f%%" $voltage $count [expr {100.0 * $count / $placed}]]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "\narea: cells and taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
        $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
