# ============================================================================
# layer_rc.tcl : wire and via parasitics of the routing layers
# ============================================================================

# Fitted by scripts/fit_wire_rc.py to the extraction of run 21 at the slow
# corner's scaling, so that repair sees what sign-off measures for setup,
# slew and capacitance. The values that this file held before gave Metal5
# half its extracted capacitance: run 21 read -0.31 ns and one electrical
# miss on estimates, against -0.88 ns and 52 misses extracted. The wire
# values for placement are the layer mean with the vias' share added.
set_layer_rc -layer Metal1 -resistance 6.875E-04 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 6.575E-04 -capacitance 1.691E-04
set_layer_rc -layer Metal3 -resistance 4.698E-04 -capacitance 1.712E-04
set_layer_rc -layer Metal4 -resistance 4.916E-04 -capacitance 2.091E-04
set_layer_rc -layer Metal5 -resistance 4.140E-04 -capacitance 1.931E-04
set_layer_rc -via Via1    -resistance 1.56E-02
set_layer_rc -via Via2    -resistance 1.56E-02
set_layer_rc -via Via3    -resistance 1.56E-02
set_layer_rc -via Via4    -resistance 1.56E-02
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_wire_rc -signal -resistance 5.0E-04 -capacitance 2.0E-04
set_wire_rc -clock  -resistance 5.0E-04 -capacitance 2.0E-04
