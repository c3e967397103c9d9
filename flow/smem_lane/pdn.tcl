# -----------------------------------------------------------------------------
# pdn.tcl : lane power grid, rails on M1 and M2, straps on M5 and M6
# -----------------------------------------------------------------------------
# The M6 straps are the lane's power pins: the top drops its via stacks onto
# them from M7. The M5 straps run on over the SRAMs and reach their M4 supply
# stripes through the macro grid's vias.
#
# Most of the lane's drop lies on the thin M1 and M2 rails between two M5
# straps, so the M5 pitch sets it. At 5.4 um the rails beside the reference
# caches dropped 0.51% against the lane's share of 0.5%; 2.7 um quarters that
# part.

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
define_pdn_grid -name lane -voltage_domains CORE -pins M6

add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs, upright or mirrored only
# -----------------------------------------------------------------------------
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram.*} \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
