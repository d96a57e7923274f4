# ============================================================================
# eco_round.tcl : one repair round of an ECO on release B
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/route_detail.tcl
source $::env(FLOW_DIR)/eco_steps.tcl
source $::env(FLOW_DIR)/clock_skew.tcl
source $::env(FLOW_DIR)/eco_margins.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set scratch $::env(SCRATCH_DIR)
set round $::env(ROUND)
set extraction $::env(ROUND_SPEF)
file delete $report_dir/${round}.status

# ---------------------------------------------------------------- reading
# A round reads the extraction that the stage before it wrote. Extraction in
# this session would drop the router's patches, and the detailed router then
# found 364,885 violations (run 22).
read_spef -corner slow $scratch/${extraction}_slow.spef
read_spef -corner fast $scratch/${extraction}_fast.spef
set reading [margin_reading]
report_slack $round before
write_status $round before $reading

# A round whose input already keeps the margins passes it on unchanged.
if {[dict get $reading met]} {
  write_db $::env(OUT_DB)
  foreach corner {slow fast} {
    file copy -force $scratch/${extraction}_$corner.spef $scratch/${round}_after_$corner.spef
  }
  write_status $round after $reading
  exit
}
source $::env(FLOW_DIR)/slew_target.tcl

# ---------------------------------------------------------------- estimates of the changed nets
set before [cell_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The detailed router takes its layer range from the first pin access, and
# one run with the global router's range let it climb to TopMetal1 (4 nets
# in run 21).
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
source $::env(FLOW_DIR)/route_layers.tcl
set overflow [route_checked ${round}_base]

# Changed nets take the global-route estimate, and every other net keeps its
# extracted values. Without an estimate a changed net counted no wire at all
# (run 21: +0.001 ns in repair, -0.879 ns extracted).
refresh_diode_routes ${round}_diodes
estimate_parasitics -global_routing
read_spef -corner slow $scratch/${extraction}_slow.spef
read_spef -corner fast $scratch/${extraction}_fast.spef

# insert_buffer legalizes through the detailed placer's grid, which one
# placement with every cell locked builds.
legalize_changed $masters

# ---------------------------------------------------------------- repair
global_route -start_incremental
set early [plan_clock_moves $round $::repair_setup_margin $::repair_hold_margin]
sta::find_requireds
report_slack $round delayed
repair_to_margins

# The SRAMs' inputs take at most 0.6 ns of slew at the slow corner, which
# repair_design leaves to drive-1 gates that have no larger size (run 23:
# A_ADDR[0] of hunt bank 2 at 0.64 ns behind an xor2_1). An input over
# 0.54 ns gets a buffer beside its pin.
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *_CLK $name]} continue
    set pin [sta::find_pin [$inst getName]/$name]
    if {[get_property $pin slew_max] <= 0.54} continue
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location $location \
      -buffer_name ${round}_macro_input_buffer_$index -net_name ${round}_macro_input_$index
    incr index
  }
}
puts "$round: $index SRAM inputs buffered"
advance_launch_clocks $round $early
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

write_and_extract $round ${round}_after
write_status $round after [margin_reading]
