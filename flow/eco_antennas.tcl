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
# A round of diodes costs another detailed route, so at most two are made.
# The repair reads the global routes, whose layer range it must be given:
# with the detailed router's range it aborted in the global router (run 20).
set round 0
while {[check_antennas -report_file $report_dir/antenna_eco.rpt] && $round < 2} {
  source $::env(FLOW_DIR)/route_layers.tcl
  repair_antennas sg13g2_antennanp -iterations 1 -diode_only
  set_routing_layers -signal $signal_layers -clock $signal_layers
  detailed_route \
    -output_drc           $report_dir/eco_route_drc.rpt \
    -verbose              1
  incr round
}

# ---------------------------------------------------------------- report
if {![design_is_routed]} {
  error "eco_antennas: some nets are not routed"
}
set markers 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set drc [open $report_dir/eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
puts "eco_antennas: $markers router violations"

# Extraction drops the router's patches, so the database is written first.
# Run 20 wrote it after extraction and lost them: 9,467 minimum-area markers.
write_db $::env(OUT_DB)

define_process_corner -ext_model_index 0 $::env(RCX)
extract_corners after
report_slack eco after
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 > $report_dir/eco_hold.rpt
