# -----------------------------------------------------------------------------
# smem_lane_func.sdc : lane partition constraints, functional mode
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 1176.5 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# The implementation flow sets SCAN_CONTROLS_FREE and leaves both controls
# free, so that one set of constraints also gives the shift paths their hold
# repair. Scan enable then keeps its core-clock budget below, tighter than the
# 5,000 ps that the top's bound allows it, so the lane needs no bound of its own.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # No scan shift in functional mode: every flip-flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
  # No test mode in functional mode: the clock gates follow their enables.
  set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Port drive and load, as the cluster top gives them
# -----------------------------------------------------------------------------
# The lane's timing views are written without the driving cell, which the
# model would otherwise add to every arc; the top's own cells drive the pins.
if {![info exists ::env(LANE_VIEW_CONSTRAINTS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# -----------------------------------------------------------------------------
# Every lane output leaves a register and every input reaches one after a few
# gates, so 60% of the period on the lane's side leaves the top a full cycle for
# its wires to the far lane.
set outside [at_mean_arrival core_clk]

# Dispatch
set_input_delay  {*}$outside -max 706 [get_ports {dispatch_valid dispatch_last dispatch_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {dispatch_valid dispatch_last dispatch_data[*]}]
set_output_delay {*}$outside -max 706 [get_ports dispatch_ready]
set_output_delay {*}$outside -min 0   [get_ports dispatch_ready]

# Fill
set_input_delay  {*}$outside -max 706 [get_ports {fill_valid fill_slot[*] fill_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {fill_valid fill_slot[*] fill_data[*]}]

# Miss request
set_input_delay  {*}$outside -max 706 [get_ports miss_ready]
set_input_delay  {*}$outside -min 0   [get_ports miss_ready]
set_output_delay {*}$outside -max 706 [get_ports {miss_valid miss_addr[*] miss_slot[*]}]
set_output_delay {*}$outside -min 0   [get_ports {miss_valid miss_addr[*] miss_slot[*]}]

# Result
set_input_delay  {*}$outside -max 706 [get_ports result_ready]
set_input_delay  {*}$outside -min 0   [get_ports result_ready]
set_output_delay {*}$outside -max 706 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {result_valid result_data[*]}]

# Configuration and status
set_input_delay  {*}$outside -max 706 [get_ports cfg_*]
set_input_delay  {*}$outside -min 0   [get_ports cfg_*]
set_output_delay {*}$outside -max 706 [get_ports status_*]
set_output_delay {*}$outside -min 0   [get_ports status_*]

# Reset and test
set_input_delay  {*}$outside -max 706 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 706 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
