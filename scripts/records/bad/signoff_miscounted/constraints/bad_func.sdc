# bad_func.sdc : constraints of the records' failure tests
create_clock -name clk -period 1000 [get_ports clk]
# Scan inputs carry nothing in this mode and are bounded by one period.
set_max_delay 1000 -from [get_ports scan_in]
# The reset input is asynchronous and needs no hold check here.
set_false_path -hold -from [get_ports rst_n]
