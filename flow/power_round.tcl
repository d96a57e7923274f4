# ============================================================================
# power_round.tcl : one repair round of the power ECO
# ============================================================================

# A round as the release B rounds make it, with the typical corner loaded
# too, the constraints read after the extraction, no clock moves (release
# B's offsets stay), and the acceptance rule of section 14.3 of the plan:
# a resized leaf whose registers miss it goes back one size before repair.
source $::env(FLOW_DIR)/power_steps.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/route_detail.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/eco_margins.tcl

set round $::env(ROUND)
set extraction $::env(ROUND_SPEF)
file delete $report_dir/${round}.status

# ---------------------------------------------------------------- reading
read_extraction $extraction
read_constraints
set reading [power_reading]
report_slack $round before
write_power_status $round before $reading

if {[dict get $reading met]} {
  write_db $::env(OUT_DB)
  foreach corner {slow typ fast} {
    file copy -force $scratch/${extraction}_$corner.spef $scratch/${round}_after_$corner.spef
  }
  write_power_status $round after $reading
  exit
}
source $::env(FLOW_DIR)/slew_target.tcl

# ---------------------------------------------------------------- undo, and estimates of the changed nets
# As in the resize stage: the leaves that miss the rule go back before the
# router's and the estimator's sessions open, their nets are laid again,
# and the nets that repair changes are estimated from the placement (a
# cell swapped with the routes' estimates loaded stopped the estimator with
# EST-0104 in run 38).
set before [cell_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "$round: [undo_misses $round [rule_misses]] resized leaves undone"
legalize_changed $masters

set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
source $::env(FLOW_DIR)/route_layers.tcl
set overflow [route_checked ${round}_base]
refresh_diodes ${round}_diodes
refresh_nets ${round}_changed [changed_nets $before]
estimate_parasitics -placement
read_extraction $extraction

# ---------------------------------------------------------------- repair
start_incremental $round
sta::find_requireds
report_slack $round undone
buffer_sram_outputs $round
repair_to_margins
buffer_sram_inputs $round
protect_sram_pins $round
legalize_changed $masters

# ---------------------------------------------------------------- reroute of the changed nets
destroy_wires $round [changed_nets $before]
puts "$round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
set overflow [route_checked $round -end_incremental]
require_no_overflow $round $overflow

check_placement -verbose
route_detail $report_dir/${round}_drc.rpt
repair_routed_antennas $report_dir/antenna_${round}.rpt $report_dir/${round}_drc.rpt
router_markers $round $report_dir/${round}_drc.rpt

write_and_extract_corners $round ${round}_after
write_power_status $round after [power_reading]
