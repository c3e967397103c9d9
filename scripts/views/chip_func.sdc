# -----------------------------------------------------------------------------
# chip_func.sdc : cluster port budgets as the chip applies them
# -----------------------------------------------------------------------------
# Times in ps, capacitances in fF. The budgets are those of the cluster's own
# functional constraints. The check that reads this file compares them.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 75 [get_clocks ref_clk]
set_clock_uncertainty -hold  8  [get_clocks ref_clk]

# The memory fabric samples and launches on core_clk_out, so the memory port
# budgets count from the clock at the cluster's pin.
create_clock -name core_clk_out -period 1176.5 [get_pins u_cluster/core_clk_out]
set_clock_uncertainty -setup 35 [get_clocks core_clk_out]
set_clock_uncertainty -hold  8  [get_clocks core_clk_out]

# The three clocks are asynchronous. The view's only paths between them are
# the reset masks of mem_req_valid and mem_rsp_ready from the reference domain,
# which the cluster bounds in its own sign-off.
set_clock_groups -asynchronous -group fabric_clk -group ref_clk -group core_clk_out

# The clocks are propagated, so the view's arcs keep the cluster's own clock
# latency. With ideal clocks the timer would take the view's earliest and
# latest insertion delays the optimistic way round.
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
# The chip's derates also reach the view's delay arcs. Its check arcs carry the
# cluster's own variation already, and take none.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Port drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {read_in_* seed_out_ready mem_req_ready mem_rsp_* ahb_h*}]
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Memory fabric ports, core_clk_out
# -----------------------------------------------------------------------------
set_input_delay  -clock core_clk_out -max 765 [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set_input_delay  -clock core_clk_out -min 0   [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data[*]}]
set_output_delay -clock core_clk_out -max 765 [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]
set_output_delay -clock core_clk_out -min 0   [get_ports {mem_req_valid mem_req_data[*] mem_rsp_ready}]

# -----------------------------------------------------------------------------
# Reads in, seeds out and AHB-Lite, fabric_clk
# -----------------------------------------------------------------------------
# These budgets count from the fabric clock at a register of the cluster's mean
# latency, whose early and late latency from the pin are listed beside the
# view. The chip's tree drives the cluster's pin early by that much, so the
# budgets start that much after the edge at the pin, late for the longest paths
# and early for the shortest.
proc at_registers {budget direction delay} {
  set latency [expr {$delay eq "max" ? $::env(FABRIC_LATE) : $::env(FABRIC_EARLY)}]
  expr {$direction eq "input" ? $budget + $latency : $budget - $latency}
}

# Reads in
set_input_delay  -clock fabric_clk -max [at_registers 530 input max]  [get_ports {read_in_valid read_in_data[*]}]
set_input_delay  -clock fabric_clk -min [at_registers 0 input min]    [get_ports {read_in_valid read_in_data[*]}]
set_output_delay -clock fabric_clk -max [at_registers 530 output max] [get_ports read_in_ready]
set_output_delay -clock fabric_clk -min [at_registers 0 output min]   [get_ports read_in_ready]

# Seeds out
set_input_delay  -clock fabric_clk -max [at_registers 530 input max]  [get_ports seed_out_ready]
set_input_delay  -clock fabric_clk -min [at_registers 0 input min]    [get_ports seed_out_ready]
set_output_delay -clock fabric_clk -max [at_registers 530 output max] [get_ports {seed_out_valid seed_out_data[*]}]
set_output_delay -clock fabric_clk -min [at_registers 0 output min]   [get_ports {seed_out_valid seed_out_data[*]}]

# AHB-Lite
set_input_delay  -clock fabric_clk -max [at_registers 1250 input max]  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_input_delay  -clock fabric_clk -min [at_registers 0 input min]     [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set_output_delay -clock fabric_clk -max [at_registers 1250 output max] [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay -clock fabric_clk -min [at_registers 0 output min]    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
