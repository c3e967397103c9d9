# -----------------------------------------------------------------------------
# smem_cluster_func.sdc : cluster top constraints, functional mode
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
# The core clock starts at the PLL output, an inner pin. A clock defined there
# also stops ref_clk from reaching the core registers through the bypass arc.
create_clock -name core_clk -period 1176.5 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The memory fabric samples requests and launches responses on core_clk_out
# at its pin, one buffer and a wire after the port registers' leaf of the tree.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 35 [get_clocks core_clk_out]
set_clock_uncertainty -hold  8  [get_clocks core_clk_out]

# -----------------------------------------------------------------------------
# Fabric clock
# -----------------------------------------------------------------------------
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Reference clock
# -----------------------------------------------------------------------------
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 75 [get_clocks ref_clk]
set_clock_uncertainty -hold  8  [get_clocks ref_clk]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# Test mode is held low in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low in functional mode. The implementation flow sets
# SCAN_CONTROLS_FREE to leave it free, so that one set of constraints also
# gives the shift paths their hold repair.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
# The cluster's timing views are written without the driving cell, which the
# model would otherwise add to every arc; the chip's own cells drive the pins.
if {![info exists ::env(CLUSTER_VIEW_CONSTRAINTS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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
# The delays count from core_clk_out at its pin, as the fabric sees it, so the
# buffer and wire between the port registers' leaf and the pin come out of the
# block's share of each path. core_clk_out clocks no register, so these are
# plain clock references with no mean arrival to take.
set_input_delay  -clock core_clk_out -max 765 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set_input_delay  -clock core_clk_out -min 0   [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set_output_delay -clock core_clk_out -max 765 [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]
set_output_delay -clock core_clk_out -min 0   [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]

# -----------------------------------------------------------------------------
# Forwarded clock, core_clk
# -----------------------------------------------------------------------------
set core_side [at_mean_arrival core_clk]

# The forwarded clock leaves at its own pin, with nothing outside to meet.
set_output_delay {*}$core_side -max 0   [get_ports core_clk_out]
set_output_delay {*}$core_side -min 0   [get_ports core_clk_out]

# -----------------------------------------------------------------------------
# Reads in, seeds out and AHB-Lite, fabric_clk
# -----------------------------------------------------------------------------
set fabric_side [at_mean_arrival fabric_clk]

# Reads in
set_input_delay  {*}$fabric_side -max 530 [get_ports {read_in_valid read_in_data[*]}]
set_input_delay  {*}$fabric_side -min 0   [get_ports {read_in_valid read_in_data[*]}]
set_output_delay {*}$fabric_side -max 530 [get_ports read_in_ready]
set_output_delay {*}$fabric_side -min 0   [get_ports read_in_ready]

# Seeds out
set_input_delay  {*}$fabric_side -max 530 [get_ports seed_out_ready]
set_input_delay  {*}$fabric_side -min 0   [get_ports seed_out_ready]
set_output_delay {*}$fabric_side -max 530 [get_ports {seed_out_valid seed_out_data[*]}]
set_output_delay {*}$fabric_side -min 0   [get_ports {seed_out_valid seed_out_data[*]}]

# AHB-Lite
set_input_delay  {*}$fabric_side -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_input_delay  {*}$fabric_side -min 0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_output_delay {*}$fabric_side -max 1250 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_side -min 0    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# -----------------------------------------------------------------------------
# Scan ports, each chain on its own clock
# -----------------------------------------------------------------------------
# Chains 0 to 17 hold core flip-flops, chain 18 fabric and chain 19 reference
# flip-flops. The scan ports carry nothing in this mode and have no budget, so
# their delays are zero and each path through them is bounded below instead.
set ref_side [at_mean_arrival ref_clk]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]

set_input_delay  {*}$core_side   -max 0 $core_scan_in
set_input_delay  {*}$core_side   -min 0 $core_scan_in
set_output_delay {*}$core_side   -max 0 $core_scan_out
set_output_delay {*}$core_side   -min 0 $core_scan_out
set_input_delay  {*}$fabric_side -max 0 [get_ports scan_in[18]]
set_input_delay  {*}$fabric_side -min 0 [get_ports scan_in[18]]
set_output_delay {*}$fabric_side -max 0 [get_ports scan_out[18]]
set_output_delay {*}$fabric_side -min 0 [get_ports scan_out[18]]
set_input_delay  {*}$ref_side    -max 0 [get_ports scan_in[19]]
set_input_delay  {*}$ref_side    -min 0 [get_ports scan_in[19]]
set_output_delay {*}$ref_side    -max 0 [get_ports scan_out[19]]
set_output_delay {*}$ref_side    -min 0 [get_ports scan_out[19]]

# Scan inputs carry nothing in functional mode; one core period bounds them.
set_max_delay 1176.5 -from [get_ports scan_in[*]]
# Scan outputs carry nothing in functional mode; one core period bounds them.
set_max_delay 1176.5 -to [get_ports scan_out[*]]

# Scan enable counts against the core clock, whose registers most of it
# reaches. This delay serves the flow only, while scan enable is left free.
set_input_delay  {*}$core_side   -max 235 [get_ports scan_en]
set_input_delay  {*}$core_side   -min 0   [get_ports scan_en]

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Reset inputs
set_input_delay {*}$fabric_side -max 0 [get_ports {por_rst_n fabric_rst_n core_rst_n}]
set_input_delay {*}$fabric_side -min 0 [get_ports {por_rst_n fabric_rst_n core_rst_n}]

# The reset inputs are asserted asynchronously, held for many cycles and
# released through each domain's reset synchronizer, so they are bounded to one
# fabric period, whatever clock their zero delay names, and have no hold check.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]
# The reset synchronizers resolve a release near the clock edge.
set_false_path -hold -from [get_ports {por_rst_n fabric_rst_n core_rst_n}]

# The PLL's lock output has no timing arc and changes with no relation to any
# clock. It only enters two-flop synchronizers, so it is bounded like a crossing.
# Having no clock, it starts no hold check.
set_max_delay 1176.5 -ignore_clock_latency -from [get_pins u_pll/lock]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The three clocks are asynchronous. Every crossing passes a two-flop
# synchronizer, a Gray-coded FIFO pointer or a handshake whose data is held
# while the request crosses. Each path is bounded by the faster clock's period,
# so a Gray-coded pointer changes one bit at a time at the receiver.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Core to fabric, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core, bounded by the core period
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Fabric to core, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# While the flow leaves scan enable free, its core-timed input also reaches
# the reference registers, a crossing that has no other path, bounded here.
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  # The tester changes scan enable only while ref_clk and fabric_clk are low,
  # at least 5,000 ps (half the 10 ns shift period) before the next rising
  # edge of either (integration notes, section 5.2), which the scan shift
  # simulation asserts. Its paths are therefore bounded by that time, not by
  # the core clock's period.
  set_max_delay 5000 -from [get_ports scan_en]
  set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
  # Under the same rule each change also comes at least 5,000 ps after the last
  # rising edge, so no clock edge races it and it needs no hold check.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
}
# Reference to core, bounded by the core period
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
# Reference to core, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
# The core domain's power-on synchronizer, on ref_clk, clears the memory port's
# valid and ready directly, so the reference clock also reaches core_clk_out's
# outputs. Bounded by the core period, as into the core registers.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk_out]
# Reference to the memory port, the clear is asserted with no relation to the core clock
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk_out]
# Fabric to reference, bounded by the fabric period
set_max_delay 2500 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks ref_clk]
# Fabric to reference, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks ref_clk]
# Reference to fabric, bounded by the fabric period
set_max_delay 2500 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks fabric_clk]
# Reference to fabric, the receiving synchronizer takes any arrival time
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fabric_clk]
