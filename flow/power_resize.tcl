# ============================================================================
# power_resize.tcl : clock tree and signal resize of the power ECO
# ============================================================================

source $::env(FLOW_DIR)/power_steps.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/route_detail.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/eco_margins.tcl

# The clk mean insertion delay may move by 0.02 ns at the slow and fast
# corners (section 14.2 of the plan). The resize takes at most this much,
# as the timer predicts it, and leaves the rest to the reroute: in run 37 a
# resize predicted at +0.010 ns read +0.009 ns on sign-off's extraction.
set mean_budget 0.014

# ---------------------------------------------------------------- pfm_interval database
remove_fillers
read_extraction $::env(IN_SPEF)
read_constraints
source $::env(FLOW_DIR)/slew_target.tcl
file delete $report_dir/power_resize.status
report_slack power_resize before
write_power_status power_resize before [dict merge [margin_reading] {rule 0}]

set before [cell_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resize is planned and made on the extraction alone, before the global
# router's estimates are loaded: a cell destroyed with those estimates
# loaded left the estimator inconsistent (EST-0104) in the first trial.
source $::env(FLOW_DIR)/power_plan.tcl
legalize_changed $masters
sta::find_requireds
report_slack power_resize resized
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  > $report_dir/power_resize_resized_setup.rpt

# ---------------------------------------------------------------- estimates of the changed nets
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
source $::env(FLOW_DIR)/route_layers.tcl
set overflow [route_checked power_resize_base]
refresh_diodes power_resize_diodes
refresh_nets power_resize_changed [changed_nets $before]

# The estimator keeps the resized nets as changed since before its first
# estimate, and estimated them again from the incremental router's routes
# in repair_design, which stopped on a net whose pin had moved (RSZ-0074,
# "found route to 1 pins, expected 2", in run 38) although the same routes
# had served the first estimate. In this stage the nets that repair
# changes are therefore estimated from the placement; every other net keeps
# its extracted values, and the rounds judge all on the next extraction.
estimate_parasitics -placement
read_extraction $::env(IN_SPEF)
start_incremental power_resize


# ---------------------------------------------------------------- repair and reroute
buffer_sram_outputs power_resize
repair_to_margins
buffer_sram_inputs power_resize
protect_sram_pins power_resize
legalize_changed $masters
destroy_wires power_resize [changed_nets $before]
puts "power_resize: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
set overflow [route_checked power_resize -end_incremental]
require_no_overflow power_resize $overflow

check_placement -verbose
route_detail $report_dir/power_resize_drc.rpt
repair_routed_antennas $report_dir/antenna_power_resize.rpt $report_dir/power_resize_drc.rpt
router_markers power_resize $report_dir/power_resize_drc.rpt

write_and_extract_corners power_resize power_resize_after
write_power_status power_resize after [power_reading]
