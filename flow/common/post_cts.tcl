# -----------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then setup and hold repair
# -----------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before repair. The flow
# unsets SDC_FILE by this step and passes the file as FLOW_SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
