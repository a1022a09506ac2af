# ------------------------------------------------------------------
# final_pre.tcl
# Resistance of the supply-only layers before the final report
# ------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
