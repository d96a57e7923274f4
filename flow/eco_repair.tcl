# ============================================================================
# eco_repair.tcl : repair round on extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/route_detail.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

# Release B's rounds also move clocks at failing registers, and the frozen
# design's round does not.
set skew [info exists ::env(CLOCK_SKEW)]
if {$skew} {
  source $::env(FLOW_DIR)/clock_skew.tcl
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Release B withdraws buf_1, inv_1 and dlygate4sd1_1, so repair leaves them out too.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# A round reads the extraction that the stage before it wrote, and writes
# its own under its name.
set round      [expr {[info exists ::env(ROUND)] ? $::env(ROUND) : "eco_repair"}]
set extraction [expr {[info exists ::env(ROUND_SPEF)] ? $::env(ROUND_SPEF) : "after"}]

# ---------------------------------------------------------------- misses on the routed layout
# The timing ECO repaired on global-route estimates of the nets that it
# changed, so their new routes can leave some misses. This round repairs on
# the extraction of the new routes and reroutes only the nets that it
# changes. It reads the previous stage's extraction, because extraction in
# this session drops the router's patches and the detailed router below then
# found 364,885 violations (run 22).
read_spef -corner slow $::env(SCRATCH_DIR)/${extraction}_slow.spef
read_spef -corner fast $::env(SCRATCH_DIR)/${extraction}_fast.spef
report_slack $round before

# SRAM inputs over 0.54 ns of slew on this extraction. The repair sees the
# nets that it changes only through their estimates, which can put a long
# net under the limit that the extraction puts it over.
set slow_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *_CLK $name]} continue
    if {[get_property [sta::find_pin [$inst getName]/$name] slew_max] > 0.54} {
      lappend slow_inputs [$inst getName]/$name
    }
  }
}
set early {}
if {$skew} {
  set early [launch_candidates $round 0.05 0.06]
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts "$round: $slew_misses slew and $cap_misses capacitance misses,\
  setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"

# The round runs only for a miss of the Liberty's limits or of slack, since
# each reroute moves slack: in run 27a a round run for the flow's own slew
# target took setup from +0.010 to -0.113 ns.
# A round with nothing to repair passes its input extraction on.
if {$slew_misses == 0 && $cap_misses == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
  puts "$round: nothing to repair"
  write_db $::env(OUT_DB)
  foreach corner {slow fast} {
    file copy -force $::env(SCRATCH_DIR)/${extraction}_$corner.spef $::env(SCRATCH_DIR)/${round}_after_$corner.spef
  }
  exit
}
source $::env(FLOW_DIR)/slew_target.tcl

# ---------------------------------------------------------------- repair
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

# Nets that the repair changes lose their extracted parasitics, and without
# an estimate they counted no wire at all: run 21's repair saw +0.001 ns and
# its extraction -0.879 ns. Changed nets take the placement estimate, and
# every other net keeps its extracted values. The global routes saved with
# the database miss the pins that the stages before this one added or moved,
# and an estimate from them stopped the resizer (RSZ-0074).
refresh_diode_routes ${round}_diodes
estimate_parasitics -placement
read_spef -corner slow $::env(SCRATCH_DIR)/${extraction}_slow.spef
read_spef -corner fast $::env(SCRATCH_DIR)/${extraction}_fast.spef

# insert_buffer legalizes through the detailed placer's grid, which one
# placement with every cell locked builds.
if {$skew} {
  legalize_changed $masters
}

global_route -start_incremental
if {$skew} {
  delay_capture_clocks $round 0.05 0.06
}
repair_routed

# The SRAMs' inputs take at most 0.6 ns of slew at the slow corner, which
# repair_design leaves to drive-1 gates that have no larger size (run 23:
# A_ADDR[0] of hunt bank 2 at 0.64 ns behind an xor2_1, B_BM[30] of hunt
# bank 1 at 0.63 ns behind a nand4_1). An input over 0.54 ns, on the
# estimates or on the extraction that the stage read, gets a buffer beside
# its pin.
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *_CLK $name]} continue
    set pin [sta::find_pin [$inst getName]/$name]
    if {[get_property $pin slew_max] <= 0.54 && "[$inst getName]/$name" ni $slow_inputs} continue
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location $location \
      -buffer_name macro_input_buffer_$index -net_name macro_input_$index
    incr index
  }
}
puts "$round: $index SRAM inputs buffered"
if {$skew} {
  advance_launch_clocks $round $early
}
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
