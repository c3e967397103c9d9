# -----------------------------------------------------------------------------
# synth_block.tcl : synthesis of one hardened level
# -----------------------------------------------------------------------------
# Run inside the flow's make, which exports the platform's lists and the
# design's settings. The one word is the output folder.

lassign $argv out_dir

set design $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries: the slow corner first, as it gives the units, then the macros
# -----------------------------------------------------------------------------
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port

# -----------------------------------------------------------------------------
# Registers as the RTL writes them
# -----------------------------------------------------------------------------
# The sign-off's RTL check pairs flip-flops with the source by name, so no
# register is dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_rtl -top $design {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
