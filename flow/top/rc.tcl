# Parasitics
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they take the
# extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# estimates fitted to extraction
# Layer values serve the global-route estimate and wire values the placement estimate. They are
# fitted to release-1.1's routed top (doc/floorplan.rst, Parasitic estimates). The layer
# capacitance on M2 and M3 is well below the extracted value per routed micron, because global
# routing draws short nets there up to twice their routed length.
set_layer_rc -layer M2 -resistance 2.641e-2 -capacitance 0.1314
set_layer_rc -layer M3 -resistance 3.180e-2 -capacitance 0.1138
set_layer_rc -layer M4 -resistance 1.871e-2 -capacitance 0.2020
set_layer_rc -layer M5 -resistance 1.880e-2 -capacitance 0.1389
set_layer_rc -layer M6 -resistance 1.531e-2 -capacitance 0.2017
set_layer_rc -layer M7 -resistance 1.132e-2 -capacitance 0.1401
set_wire_rc -signal -resistance 3.462e-2 -capacitance 0.1728
set top_clock_wire {-resistance 2.707e-2 -capacitance 0.1633}
set_wire_rc -clock {*}$top_clock_wire
