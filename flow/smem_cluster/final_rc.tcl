# -----------------------------------------------------------------------------
# final_rc.tcl : resistance of the mesh layers for the drop analysis
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis. The figures are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
