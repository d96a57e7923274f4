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

# ---------------------------------------------------------------- layers
# Signals and clocks stay on Metal2 to Metal5, and the floorplan already put
# every routing layer on the cells' 0.48 x 0.42 um grid. Metal2 carries most
# pin access, so it keeps the most room.
#
# The global router blocks the top layer of its range over a macro whose
# obstruction reaches the layer below, which with Metal5 on top closed Metal5
# over every SRAM and left the crossing buses no way through. TopMetal1 is
# therefore put in the range with no capacity at all, so Metal5 stays open
# and no signal is routed above it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 1.00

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

# Detailed routing starts only from a global route without overflow. Every
# route here, the incremental ones after repair too, prints its usage table,
# and the stage stops with the congestion report and the database kept when
# the last Total line shows overflow or is missing.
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
  check_gcell_grid
  if {$overflow > 0} {
    write_db [file rootname $::env(OUT_DB)]_failed.odb
    error "global_route: $label leaves $overflow overflowing edges"
  }
}

pin_access
route_checked first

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
