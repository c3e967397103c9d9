# -----------------------------------------------------------------------------
# views.tcl : block abstract, one corner's Liberty or the LEF
# -----------------------------------------------------------------------------
# Run once for each corner, in a session of its own: with several corners
# loaded, every model takes the slow corner's clock-to-output, which hides hold
# at the top. VIEW_CORNER names the corner (ss, tt, ff) and VIEW_SOURCE the
# saved stage. The constraints are read without their driving cells, since the
# model would otherwise count the clock port's driver into every arc. Each
# block's SDC leaves them out when NAME_VIEW_CONSTRAINTS is set, NAME being the
# design's name without its smem_ prefix (LANE, CLUSTER).

set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views  $::env(VIEWS_DIR)
set name   $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Libraries of the corner, then the database
# -----------------------------------------------------------------------------
# VIEW_MACRO_LIBS gives the corner's views of macros that have corners.
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
set macro_libs [expr {[info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : $::env(ADDITIONAL_LIBS)}]
foreach lib [concat $::env($libraries) $macro_libs] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$source.odb

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
set stage [scan $source %d]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
set ::env([string toupper [string map {smem_ {}} $name]]_VIEW_CONSTRAINTS) 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit has one set of extraction rules, so one SPEF serves every corner.
# VIEW_SPEF names another extraction of the same layout, such as the
# sign-off's of this corner.
set spef $::env(RESULTS_DIR)/$source.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set spef $::env(VIEW_SPEF)
  if {![file exists $spef]} {
    utl::error FLW 981 "no parasitics $spef"
  }
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model would add the source latency to every arc; the top's tree gives it.
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
file mkdir $views
set library $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $library
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

# -----------------------------------------------------------------------------
# Budget reference of each clock port
# -----------------------------------------------------------------------------
# Port budgets count from the clock at a register of mean latency, which the
# view cannot carry, so that register's early and late latency is listed
# beside the view, for an ideal edge at the clock pin. The early and late
# latencies lie further apart than the derates alone, since slews differ too.
# The view's check arcs include the constraints' derates, while its delay arcs
# and clock tree paths are nominal and take the user's own.
set table [open $views/${name}_${corner}_clocks.csv w]
puts $table "clock,port,reference,early_ps,late_ps"
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  set port [get_ports -quiet $source]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    continue
  }
  if {[lindex [$clock waveform] 0] != 0} {
    utl::error FLW 982 "[get_name $clock] does not rise at 0"
  }
  set reference [at_mean_arrival [get_name $clock]]
  if {[lsearch $reference -reference_pin] < 0} {
    # Before the tree the clock is ideal: every register has no latency
    if {$stage >= 4} {
      utl::error FLW 983 "no register of mean latency on [get_name $clock]"
    }
    puts $table [format "%s,%s,ideal,0.00,0.00" [get_name $clock] $source]
    continue
  }
  set pin [lindex $reference end]
  puts $table [format "%s,%s,%s,%.2f,%.2f" [get_name $clock] $source [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $table

report_checks -path_delay min_max -format end -group_path_count 3
