# ============================================================================
# final_rc.tcl : wire values of the supply-only layers
# ============================================================================
# The kit gives M8 and M9 no resistance, which stops the final report's
# drop analysis. The top's straps on them take the extraction rules' sheet
# values, and the capacitance of M7, which no signal on them uses.

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
