# -----------------------------------------------------------------------------
# smem_cluster_shift.sdc : cluster top constraints, scan shift mode
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Reference clock
# -----------------------------------------------------------------------------
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 75 [get_clocks ref_clk]
set_clock_uncertainty -hold  8  [get_clocks ref_clk]

# -----------------------------------------------------------------------------
# Core clock, carrying the reference through the PLL bypass
# -----------------------------------------------------------------------------
# Test mode forces the PLL into bypass, so the core tree is driven by ref_clk
# through the PLL's reference-to-output arc. A generated clock on that inner pin
# keeps the core domain's name and carries the latency of the reference path
# and the arc, so shift paths between the core and ref_clk registers are timed
# as the synchronous paths that they are in this mode. A clock created on the
# pin at 10 ns passes the same constraint checks, but leaves that latency out.
create_generated_clock -name core_clk -source [get_ports ref_clk] -combinational [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The memory fabric samples requests and launches responses on core_clk_out
# at its pin, one buffer and a wire after the port registers' leaf of the tree.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 75 [get_clocks core_clk_out]
set_clock_uncertainty -hold  8  [get_clocks core_clk_out]

# -----------------------------------------------------------------------------
# Fabric clock
# -----------------------------------------------------------------------------
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Shift mode: every scan flip-flop takes its scan input, and test mode forces
# the PLL bypass, opens the clock gates and hands the resets to the domains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The PLL views repeat one set of figures at every corner, so the PLL takes the
# derate of a typical-only macro. The lanes' SRAMs take theirs inside the lane
# views and are no instances of the top.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */clk_pll]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */clk_pll]

# -----------------------------------------------------------------------------
# Memory fabric ports, core_clk_out
# -----------------------------------------------------------------------------
# Every port takes half of its clock's period in shift. The memory fabric
# ports count from core_clk_out at its pin, as in the functional mode.
set_input_delay  -clock core_clk_out -max 5000 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set_input_delay  -clock core_clk_out -min 0    [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set_output_delay -clock core_clk_out -max 5000 [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]
set_output_delay -clock core_clk_out -min 0    [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]

# -----------------------------------------------------------------------------
# Forwarded clock, core_clk
# -----------------------------------------------------------------------------
set core_side [at_mean_arrival core_clk]

# The forwarded clock leaves at its own pin, with nothing outside to meet.
set_output_delay {*}$core_side -max 5000 [get_ports core_clk_out]
set_output_delay {*}$core_side -min 0    [get_ports core_clk_out]

# -----------------------------------------------------------------------------
# Reads in, seeds out and AHB-Lite, fabric_clk
# -----------------------------------------------------------------------------
set fabric_side [at_mean_arrival fabric_clk]

# Reads in
set_input_delay  {*}$fabric_side -max 5000 [get_ports {read_in_valid read_in_data[*]}]
set_input_delay  {*}$fabric_side -min 0    [get_ports {read_in_valid read_in_data[*]}]
set_output_delay {*}$fabric_side -max 5000 [get_ports read_in_ready]
set_output_delay {*}$fabric_side -min 0    [get_ports read_in_ready]

# Seeds out
set_input_delay  {*}$fabric_side -max 5000 [get_ports seed_out_ready]
set_input_delay  {*}$fabric_side -min 0    [get_ports seed_out_ready]
set_output_delay {*}$fabric_side -max 5000 [get_ports {seed_out_valid seed_out_data[*]}]
set_output_delay {*}$fabric_side -min 0    [get_ports {seed_out_valid seed_out_data[*]}]

# AHB-Lite
set_input_delay  {*}$fabric_side -max 5000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_input_delay  {*}$fabric_side -min 0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_output_delay {*}$fabric_side -max 5000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_side -min 0    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# -----------------------------------------------------------------------------
# Scan ports, each chain on its own clock
# -----------------------------------------------------------------------------
# Chains 0 to 17 hold core flip-flops, chain 18 fabric and chain 19 reference
# flip-flops.
set ref_side [at_mean_arrival ref_clk]

set_input_delay  {*}$core_side   -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_input_delay  {*}$core_side   -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_output_delay {*}$core_side   -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}$core_side   -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay  {*}$fabric_side -max 5000 [get_ports scan_in[18]]
set_input_delay  {*}$fabric_side -min 0    [get_ports scan_in[18]]
set_output_delay {*}$fabric_side -max 5000 [get_ports scan_out[18]]
set_output_delay {*}$fabric_side -min 0    [get_ports scan_out[18]]
set_input_delay  {*}$ref_side    -max 5000 [get_ports scan_in[19]]
set_input_delay  {*}$ref_side    -min 0    [get_ports scan_in[19]]
set_output_delay {*}$ref_side    -max 5000 [get_ports scan_out[19]]
set_output_delay {*}$ref_side    -min 0    [get_ports scan_out[19]]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Reset inputs
set_input_delay {*}$fabric_side -max 0 [get_ports {por_rst_n fabric_rst_n core_rst_n}]
set_input_delay {*}$fabric_side -min 0 [get_ports {por_rst_n fabric_rst_n core_rst_n}]

# Test mode hands the reset inputs straight to each domain. They are still
# asserted with no relation to the shift clocks and held through a pattern's
# shift, so they are bounded to half a period and have no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]
# The reset inputs are held through a pattern's shift.
set_false_path -hold -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]

# Through the bypass of the core's power-on synchronizer, the reset pins reach
# the memory fabric's valid and ready without a register. The path is bounded
# by one shift period, of which the output budget takes half.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {por_rst_n fabric_rst_n core_rst_n}] -to [get_ports {mem_req_valid mem_rsp_ready}]

# Test mode hands each domain its reset pin past the reset synchronizers, so
# their flip-flops feed nothing that shift captures, and the clears that other
# domains' synchronizers drive into them need no removal check.
set_false_path -hold -to [get_pins {u_reset_ctrl.u_*_rst_sync.stage*/RESETN}]

# The PLL's lock output has no timing arc and changes with no relation to any
# clock. It only enters two-flop synchronizers, so it is bounded like a crossing.
# Having no clock, it starts no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_pins u_pll/lock]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The functional crossings keep their synchronizers in shift, and no chain
# crosses a clock. The fabric clock comes from its own port, so its crossings
# with the core and reference registers stay asynchronous: each is bounded by
# half the shift period and has no hold check. Core and reference registers
# share ref_clk in this mode, and the paths between them are timed as they are.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Core to fabric, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core, bounded by half the shift period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Fabric to core, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Fabric to reference, bounded by half the shift period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks ref_clk]
# Fabric to reference, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks ref_clk]
# Reference to fabric, bounded by half the shift period
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks fabric_clk]
# Reference to fabric, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fabric_clk]
