# ============================================================================
# views.tcl : abstract and timing views of a routed database
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- abstract
# The LEF abstract needs no timing views.
if {[info exists ::env(VIEW_LEF)]} {
  read_db $::env(IN_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# ---------------------------------------------------------------- timing views of one corner
# Liberty and SPEF of a corner are written with only that corner loaded, so
# the timing model takes no other corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Capacitance is scaled as sign-off scales it: 1.12 slow, 0.88 fast.
define_process_corner -ext_model_index 0 $::env(VIEW_RCX)
extract_parasitics -ext_model_file $::env(VIEW_RCX)
adjust_rc -cc_factor $::env(VIEW_SCALE) -gndc_factor $::env(VIEW_SCALE)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# The mode's constraints are read without their driving cell, since the
# timing model would count the clock port's driver into every arc.
set ::clock_tree_built 1
set stream [open $::env(VIEW_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $stream] ""]
close $stream
eval $constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The model's arcs start at the block's clock port, so the source latency
# outside is left to the chip.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) $::env(VIEW_LIBERTY)
