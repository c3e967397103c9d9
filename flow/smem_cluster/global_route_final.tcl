# -----------------------------------------------------------------------------
# global_route_final.tcl : full global route after the repairs
# -----------------------------------------------------------------------------
# The repairs after the first global route are routed incrementally, which
# left up to 100 gcell edges over capacity at the south lanes' pins. One full
# route with the congestion passes clears them, and its guides lead the
# detailed router.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide

# Release the memory fabric input nets, which were held from repair from the
# clock tree on.
source [file join [file dirname [info script]] fabric_inputs.tcl]
utl::info FLW 964 "[hold_fabric_inputs 0] memory fabric input nets released."
