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
# The layer values are kept apart, so that a kit release with other wire
# capacitance can give its own copy.
source $::env(LAYER_RC)

# ---------------------------------------------------------------- layers
# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid and TopMetal2
# is left to the chip.
set signal_layers Metal2-Metal5

