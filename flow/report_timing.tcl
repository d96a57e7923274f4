# ============================================================================
# report_timing.tcl : placed timing and congestion at the slow corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set report $::env(REPORT)
file delete $report

# ---------------------------------------------------------------- summary
report_worst_slack -max           >> $report
report_tns                        >> $report
report_wns                        >> $report
report_worst_slack -min           >> $report
tee -file $report -append {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ---------------------------------------------------------------- worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 \
  -slack_max 0 -digits 3 -format end > $::env(BUILD_DIR)/reports/placed_endpoints.rpt

# ---------------------------------------------------------------- UPDATE loop
# The loop ends at the context forwarding registers.
report_checks -path_delay max -to [get_pins -hierarchical u_context.forward_*/D] \
  -group_path_count 5 -endpoint_path_count 1 -digits 3 -format end \
  > $::env(BUILD_DIR)/reports/update_loop.rpt

# ---------------------------------------------------------------- congestion
# Global routing with the layers and adjustments that the routing stage uses,
# for the overflow figure only; the database is not written.
source $::env(FLOW_DIR)/route_layers.tcl
set congestion $::env(BUILD_DIR)/reports/congestion.rpt
tee -file $report -append "global_route -congestion_report_file $congestion -allow_congestion -verbose"
