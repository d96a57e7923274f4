# ============================================================================
# eco_release_b.tcl : first ECO round on the release B views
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
source $::env(FLOW_DIR)/slew_target.tcl
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# ---------------------------------------------------------------- frozen database
# Fill goes back in at the end of the ECO.
remove_fillers
read_spef -corner slow $::env(SCRATCH_DIR)/trial_slow.spef
read_spef -corner fast $::env(SCRATCH_DIR)/trial_fast.spef
sta::find_requireds
report_slack eco_release_b before

set before [cell_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- withdrawn cells
# Each withdrawn cell becomes the next drive of its function, which has the
# same pins.
set database [ord::get_db]
set swapped 0
foreach {withdrawn replacement} {
  sg13g2_buf_1         sg13g2_buf_2
  sg13g2_inv_1         sg13g2_inv_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
} {
  set master [$database findMaster $replacement]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $withdrawn} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "eco_release_b: $swapped withdrawn cells swapped"

# ---------------------------------------------------------------- route
set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
source $::env(FLOW_DIR)/route_layers.tcl
set overflow [route_checked eco_release_b_base]

refresh_diode_routes eco_release_b_diodes
estimate_parasitics -global_routing
read_spef -corner slow $::env(SCRATCH_DIR)/trial_slow.spef
read_spef -corner fast $::env(SCRATCH_DIR)/trial_fast.spef

# ---------------------------------------------------------------- repair
# insert_buffer legalizes through the detailed placer's grid, and before the
# session's first placement it stopped with a floating-point exception. The
# placer runs once with every cell locked to build that grid.
legalize_changed $masters

global_route -start_incremental
set early [plan_clock_moves eco_release_b $::repair_setup_margin $::repair_hold_margin]
sta::find_requireds
report_slack eco_release_b delayed
repair_to_margins

# The resizer leaves the SRAMs' 64 fF output limit to the flow, and release B
# raises every such load. An output over 58 fF on the slow extraction gets a
# buffer beside its pin.
set scene [sta::find_scene slow]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set load [expr {[[$pin net] capacitance $scene max] * 1e15}]
    if {$load <= 58.0} continue
    set loads {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend loads [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
    }
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    puts [format "eco_release_b: %s drives %.1f fF" [get_full_name $pin] $load]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
      -buffer_name eco_output_buffer_$index -net_name eco_output_$index
    incr index
  }
}
puts "eco_release_b: $index SRAM outputs buffered"
advance_launch_clocks eco_release_b $early
protect_sram_pins eco_release_b
legalize_changed $masters

# ---------------------------------------------------------------- reroute of the changed nets
destroy_wires eco_release_b [changed_nets $before]
set overflow [route_checked eco_release_b -end_incremental]
require_no_overflow eco_release_b $overflow
check_placement -verbose

route_detail $report_dir/eco_route_drc.rpt
write_db $::env(OUT_DB)
