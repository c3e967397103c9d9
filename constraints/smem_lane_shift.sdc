# -----------------------------------------------------------------------------
# smem_lane_shift.sdc : lane partition constraints, scan shift mode
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Core clock, carrying the PLL reference through the bypass
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Shift: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open, so that every chain shifts.
set_case_analysis 1 [get_ports test_mode]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# -----------------------------------------------------------------------------
# The same 60% share of the period as in functional mode.
set outside [at_mean_arrival core_clk]

# Dispatch
set_input_delay  {*}$outside -max 6000 [get_ports {dispatch_valid dispatch_last dispatch_data[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {dispatch_valid dispatch_last dispatch_data[*]}]
set_output_delay {*}$outside -max 6000 [get_ports dispatch_ready]
set_output_delay {*}$outside -min 0    [get_ports dispatch_ready]

# Fill
set_input_delay  {*}$outside -max 6000 [get_ports {fill_valid fill_slot[*] fill_data[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {fill_valid fill_slot[*] fill_data[*]}]

# Miss request
set_input_delay  {*}$outside -max 6000 [get_ports miss_ready]
set_input_delay  {*}$outside -min 0    [get_ports miss_ready]
set_output_delay {*}$outside -max 6000 [get_ports {miss_valid miss_addr[*] miss_slot[*]}]
set_output_delay {*}$outside -min 0    [get_ports {miss_valid miss_addr[*] miss_slot[*]}]

# Result
set_input_delay  {*}$outside -max 6000 [get_ports result_ready]
set_input_delay  {*}$outside -min 0    [get_ports result_ready]
set_output_delay {*}$outside -max 6000 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -min 0    [get_ports {result_valid result_data[*]}]

# Configuration and status
set_input_delay  {*}$outside -max 6000 [get_ports cfg_*]
set_input_delay  {*}$outside -min 0    [get_ports cfg_*]
set_output_delay {*}$outside -max 6000 [get_ports status_*]
set_output_delay {*}$outside -min 0    [get_ports status_*]

# Reset and test
set_input_delay  {*}$outside -max 6000 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 6000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]
