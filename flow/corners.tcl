# ============================================================================
# corners.tcl : slow and fast views, database and wire parasitics
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- views
# Repair sees setup at the slow corner and hold at the fast one together.
define_corners slow fast
foreach lib [list $::env(CELL_LIB) {*}$::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_CELL_LIB) {*}$::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)

# The flow's common settings load the libraries without corners, so only
# the layer values and the signal layers are taken from them.
source $::env(LAYER_RC)
set common [open $::env(FLOW_DIR)/common.tcl]
foreach line [split [read $common] "\n"] {
  if {[regexp {^set signal_layers } $line]} {
    eval $line
  }
}
close $common
