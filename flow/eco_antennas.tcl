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

# Extraction drops the router's patches, so the database is written first.
# Run 20 wrote it after extraction and lost them: 9,467 minimum-area markers.
write_db $::env(OUT_DB)

define_process_corner -ext_model_index 0 $::env(RCX)
extract_corners after
report_slack eco after
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $report_dir/eco_hold.rpt
