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
# Release B withdraws buf_1, inv_1 and dlygate4sd1_1, so repair leaves them out too.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# ---------------------------------------------------------------- extracted parasitics
source $::env(FLOW_DIR)/extract.tcl
define_process_corner -ext_model_index 0 $::env(RCX)
extract_corners before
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
# estimate. Every other net keeps its extracted values.
estimate_parasitics -global_routing
read_spef -corner slow $::env(SCRATCH_DIR)/before_slow.spef
read_spef -corner fast $::env(SCRATCH_DIR)/before_fast.spef

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_routed
legalize_changed $masters_before

# ---------------------------------------------------------------- reroute
# The detailed router stops on the wires it wrote at off-grid macro pins when
# it reads them back (DRT-1010 in run 17), so every signal net is routed
# afresh on the updated guides, which takes about 5 minutes.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "timing_eco: $rerouted nets routed afresh"

set overflow [route_checked eco -end_incremental]
require_no_overflow eco $overflow

# Diodes go in on the global routes here, since a repair after detailed
# routing in this session stopped the tool in the global router (run 19).
# Only diodes: a jumper may climb to TopMetal1, which is in the global
# router's range, and five nets did so in run 20.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose

source $::env(FLOW_DIR)/route_detail.tcl
route_detail $report_dir/eco_route_drc.rpt

write_db $::env(OUT_DB)
