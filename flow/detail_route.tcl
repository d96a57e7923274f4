# ============================================================================
# detail_route.tcl : detailed routing and post-route antenna repair
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)

# ---------------------------------------------------------------- route
if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}
source $::env(FLOW_DIR)/route_detail.tcl
route_detail $report_dir/detail_route_drc.rpt \
  -output_maze          $report_dir/detail_route_maze.log \
  -drc_report_iter_step 10

# ---------------------------------------------------------------- antennas
repair_routed_antennas $report_dir/antenna_detail_route.rpt $report_dir/detail_route_drc.rpt

# ---------------------------------------------------------------- report
router_markers detail_route $report_dir/detail_route_drc.rpt
report_design_area

write_and_extract detail_route route
