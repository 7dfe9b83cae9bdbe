# Wire parasitics
source $platform/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, rather than at the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops power analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
