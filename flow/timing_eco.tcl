# ============================================================================
# timing_eco.tcl : setup and hold repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/slew_target.tcl
# Release B withdraws buf_1, inv_1 and dlygate4sd1_1, so repair leaves them out too.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# ---------------------------------------------------------------- extracted parasitics
# The detailed route stage's extraction is read, since extraction in this
# session drops the router's patches from the wires that stay.
source $::env(FLOW_DIR)/extract.tcl
read_spef -corner slow $::env(SCRATCH_DIR)/route_slow.spef
read_spef -corner fast $::env(SCRATCH_DIR)/route_fast.spef
report_slack timing_eco before

# The repair's buffering follows global routes, which must match the placed
# cells, so every net is first routed globally afresh.
# The detailed router takes its layer range from the first pin access, and
# one run with the global router's range let it climb to TopMetal1 (4 nets
# in run 21).
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
source $::env(FLOW_DIR)/route_layers.tcl
set overflow [route_checked eco_base]

# Nets that the repair changes lose their extracted parasitics, and without
# an estimate they count no wire at all, so they take the global-route
# estimate. Every other net keeps its extracted values. The placement
# estimate was no substitute: run 27's first round repaired to +0.05 ns on
# it and read -0.36 ns once extracted.
refresh_diode_routes eco_diodes
estimate_parasitics -global_routing
read_spef -corner slow $::env(SCRATCH_DIR)/route_slow.spef
read_spef -corner fast $::env(SCRATCH_DIR)/route_fast.spef

set before [cell_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_routed
protect_sram_pins timing_eco
legalize_changed $masters_before

# ---------------------------------------------------------------- reroute
# Only the changed nets are routed afresh, and the other wires stay. The
# antenna stage that follows repairs the new routes in a session of its own.
destroy_wires timing_eco [changed_nets $before]

set overflow [route_checked eco -end_incremental]
require_no_overflow eco $overflow
check_placement -verbose

source $::env(FLOW_DIR)/route_detail.tcl
route_detail $report_dir/eco_route_drc.rpt

write_db $::env(OUT_DB)
