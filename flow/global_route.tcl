# ============================================================================
# global_route.tcl : global routing, antenna and timing repair
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/slew_target.tcl
# Release B withdraws buf_1, inv_1 and dlygate4sd1_1, so repair leaves them out too.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set report_dir $::env(REPORT_DIR)

source $::env(FLOW_DIR)/route_layers.tcl

# ---------------------------------------------------------------- macro read data
# The resizer leaves the SRAMs' 64 fF output limit unrepaired (run 22: A_DOUT[9]
# of context bank 1 at 68.9 fF, with its flop about 330 um away). An output
# whose loads lie over 200 um from its pin gets a buffer beside the pin.
# They go in before the first route: inserted after it, their nets stopped
# the global router's incremental update in repair_design (signal 11).
set block [ord::get_db_block]
set far_dbu [ord::microns_to_dbu 200]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set box [$load getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) > $far_dbu} {
        set far 1
      }
      lappend loads [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    if {!$far} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
      -buffer_name macro_output_buffer_$index -net_name macro_output_$index
    incr index
  }
}
puts "global_route: $index macro outputs buffered"
detailed_placement

# ---------------------------------------------------------------- route
pin_access
set overflow [route_checked first]
check_gcell_grid
require_no_overflow first $overflow

# ---------------------------------------------------------------- repair on routed parasitics
# The margins cover what the fitted wire values leave out: via capacitance
# and the fit's scatter of about 8% a net.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15

global_route -start_incremental
detailed_placement
route_checked repair_design -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
if {[remove_buffer_chains global_route 3]} {
  repair_timing -setup -repair_tns 100 -verbose
  puts "global_route: [llength [buffer_chains 3]] buffers left in chains"
}
repair_timing -hold -hold_margin 0.05 -verbose

global_route -start_incremental
detailed_placement
route_checked repair_timing -end_incremental

# Timing repair takes out buffers that the first pass put on long nets, so
# slew, capacitance and fanout are repaired once more.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 15

global_route -start_incremental
detailed_placement
set overflow [route_checked final -end_incremental]

# An incremental route that leaves overflow is followed by a full route,
# which then must have none. Run 17 showed the cost: the full route moved
# the repaired nets and lost 0.5 ns of setup.
if {$overflow > 0} {
  set overflow [route_checked full]
  require_no_overflow full $overflow
}

# ---------------------------------------------------------------- antennas
# The SRAM inputs take their diodes after the last timing repair, which would
# otherwise move a buffered pin away from its diode.
global_route -start_incremental
protect_sram_pins global_route
detailed_placement
set overflow [route_checked sram_diodes -end_incremental]
require_no_overflow sram_diodes $overflow
report_sram_diodes global_route

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/antenna_global_route.rpt

# ---------------------------------------------------------------- report
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  > $report_dir/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 \
  > $report_dir/global_route_hold.rpt

write_db $::env(OUT_DB)
