# ============================================================================
# global_route.tcl : global routing, antenna and timing repair
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- views
define_corners slow fast
foreach lib [list $::env(CELL_LIB) {*}$::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_CELL_LIB) {*}$::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)

# The flow's common settings load the libraries without corners, so only
# their parasitic and layer lines are taken from them.
set common [open $::env(FLOW_DIR)/common.tcl]
foreach line [split [read $common] "\n"] {
  if {[regexp {^(set_layer_rc|set_wire_rc|set signal_layers) } $line]} {
    eval $line
  }
}
close $common

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
# Release B withdraws buf_1, inv_1 and dlygate4sd1_1, so repair leaves them out too.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set report_dir $::env(REPORT_DIR)

source $::env(FLOW_DIR)/route_layers.tcl

# ---------------------------------------------------------------- route
# The macros' pin edges were placed clear of the router's cell boundaries
# for a cell of GCELL_UM, so a different grid stops the stage.
proc check_gcell_grid {} {
  set block [ord::get_db_block]
  set grid_y [[$block getGCellGrid] getGridY]
  set step [expr {([lindex $grid_y 2] - [lindex $grid_y 1]) / double([$block getDbUnitsPerMicron])}]
  if {abs($step - $::env(GCELL_UM)) > 0.001} {
    error "global_route: routing cells of $step um, but the macros were placed for $::env(GCELL_UM) um"
  }
}

# Every route prints its usage table, and its overflow is read from the last
# Total line. A missing line stops the stage.
proc route_checked {label args} {
  set summary $::report_dir/global_route_$label.txt
  tee -file $summary "global_route $args -allow_congestion -verbose \
    -congestion_report_file $::report_dir/congestion_$label.rpt"
  set overflow ""
  set stream [open $summary]
  foreach line [split [read $stream] \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  close $stream
  if {$overflow eq ""} {
    error "global_route: no overflow total in $summary"
  }
  puts "global_route: $label overflow $overflow"
  return $overflow
}

# Detailed routing starts only from a global route without overflow, so the
# first route and the full route after repair stop the stage on any, with
# the congestion report and the database kept. The incremental routes after
# each repair may leave a few edges, which the full route clears.
proc require_no_overflow {label overflow} {
  if {$overflow > 0} {
    write_db [file rootname $::env(OUT_DB)]_failed.odb
    error "global_route: $label leaves $overflow overflowing edges"
  }
}

pin_access
set overflow [route_checked first]
check_gcell_grid
require_no_overflow first $overflow

# ---------------------------------------------------------------- repair on routed parasitics
estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
route_checked repair_design -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

global_route -start_incremental
detailed_placement
route_checked repair_timing -end_incremental

# Timing repair takes out buffers that the first pass put on long nets, so
# slew, capacitance and fanout are repaired once more.
estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
route_checked final -end_incremental

# ---------------------------------------------------------------- antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

# ---------------------------------------------------------------- full route
# Run 17: the incremental route after the first repair left one Metal4 edge
# over capacity, so every net is routed afresh once the cells are final.
set overflow [route_checked full]
require_no_overflow full $overflow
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
