# -----------------------------------------------------------------------------
# cluster_noise.tcl : laypnr's crosstalk buffering off at the cluster top
# -----------------------------------------------------------------------------
# laypnr's repairs buffer every net that runs into or over a hardened block
# against crosstalk (RSZ-9970, RSZ-9972), which no limit of the specification
# asks for. At the top, with the lanes covering most of the die, this put
# 14,170 buffers on the nets after global routing. The setting is kept in the
# database, so it holds for every later step. Run as the flow's POST_PDN_TCL.
set_signoff_parts -noise_cures 0
