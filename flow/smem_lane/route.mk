# -----------------------------------------------------------------------------
# route.mk : routing and finishing settings of the lane partition
# -----------------------------------------------------------------------------
# Kept apart from config.mk, so that a change here reruns routing alone.

# -----------------------------------------------------------------------------
# Global route, with setup and hold repair at both corners
# -----------------------------------------------------------------------------
export GLOBAL_ROUTE_ARGS              = -congestion_iterations 50 -verbose

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
export DETAILED_ROUTE_END_ITERATION   = 40

# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR            = 1
