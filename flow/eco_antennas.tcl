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
source $::env(FLOW_DIR)/route_detail.tcl
repair_routed_antennas $report_dir/antenna_eco.rpt $report_dir/eco_route_drc.rpt

# ---------------------------------------------------------------- nets left with markers
# The later stages reroute only the nets that they change, so a short that
# the detailed router leaves here would reach the GDS. The signal nets named
# in its markers are routed afresh, at most twice.
set attempt 0
while {[router_markers eco_antennas $report_dir/eco_route_drc.rpt] > 0 && $attempt < 2} {
  set drc [open $report_dir/eco_route_drc.rpt]
  set names [lsort -unique [regexp -all -inline -line {net:[^ \t]+} [read $drc]]]
  close $drc
  set rerouted 0
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco_antennas: $rerouted nets with router markers routed afresh"
  route_detail $report_dir/eco_route_drc.rpt
  repair_routed_antennas $report_dir/antenna_eco.rpt $report_dir/eco_route_drc.rpt
  incr attempt
}

write_and_extract eco after
