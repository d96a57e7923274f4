# ============================================================================
# route_checks.tcl : global-route overflow and routing-cell checks
# ============================================================================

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

# Detailed routing starts only from a global route without overflow.
proc require_no_overflow {label overflow} {
  if {$overflow > 0} {
    write_db [file rootname $::env(OUT_DB)]_failed.odb
    error "global_route: $label leaves $overflow overflowing edges"
  }
}
