# ============================================================================
# detail_route.tcl : detailed routing and post-route antenna repair
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)

# ---------------------------------------------------------------- route
if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}
# The detailed router keeps to Metal5 at the top. TopMetal1 was in the global
# router's range only with no capacity.
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route \
  -output_drc           $report_dir/detail_route_drc.rpt \
  -output_maze          $report_dir/detail_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose              1

# ---------------------------------------------------------------- antennas
# A round of diodes costs another detailed route, so at most two are made.
set round 0
while {[check_antennas -report_file $report_dir/antenna_detail_route.rpt] && $round < 2} {
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_route \
    -output_drc           $report_dir/detail_route_drc.rpt \
    -verbose              1
  incr round
}

# ---------------------------------------------------------------- report
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
set markers 0
if {[file exists $report_dir/detail_route_drc.rpt]} {
  set drc [open $report_dir/detail_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
puts "detail_route: $markers router violations"
report_design_area

write_db $::env(OUT_DB)
