# ============================================================================
# common.tcl : libraries, threads and parasitics for every stage
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- views
set tech_lef  $::env(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $::env(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# A stage starts from the previous stage's database, the floorplan from LEF.
if {![info exists ::env(IN_DB)]} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  return
}
read_db $::env(IN_DB)

# ---------------------------------------------------------------- wire parasitics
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

# ---------------------------------------------------------------- layers
# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid and TopMetal2
# is left to the chip.
set signal_layers Metal2-Metal5

