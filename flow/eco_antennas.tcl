# ============================================================================
# eco_antennas.tcl : antenna repair and report after the timing ECO
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# ---------------------------------------------------------------- antennas
source $::env(FLOW_DIR)/route_detail.tcl
repair_routed_antennas $report_dir/antenna_eco.rpt $report_dir/eco_route_drc.rpt
router_markers eco_antennas $report_dir/eco_route_drc.rpt

write_and_extract eco after
