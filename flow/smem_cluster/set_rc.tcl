# -----------------------------------------------------------------------------
# set_rc.tcl : wire estimates of the top before global routing
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The spine's long buses run east to west on M4 and M6 and turn on M5, where
# the platform's figure is an average of M2 and M3. Estimating them on their
# own layers keeps placement from buffering them for a resistance that they
# will not have. After global routing the estimates follow the routed layers.
set_wire_rc -signal -layers {M4 M5 M6}
