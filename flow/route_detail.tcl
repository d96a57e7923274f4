# ============================================================================
# route_detail.tcl : detailed routing and antenna rounds
# ============================================================================

# The detailed router keeps to Metal5 at the top. TopMetal1 is in the global
# router's range only with no capacity. Note that the router takes its range
# when pin access first runs in a session, which must therefore run with
# these layers too.
proc route_detail {drc_report args} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  detailed_route \
    -output_drc           $drc_report \
    -verbose              1 \
    {*}$args
}

# A round of diodes costs another detailed route, so at most two are made.
# The repair reads the global routes, whose layer range it must be given:
# with the detailed router's range it aborted in the global router (run 20).
# Only diodes, since a jumper may climb to TopMetal1.
proc repair_routed_antennas {antenna_report drc_report} {
  set round 0
  while {[check_antennas -report_file $antenna_report] && $round < 2} {
    source $::env(FLOW_DIR)/route_layers.tcl
    repair_antennas sg13g2_antennanp -iterations 1 -diode_only
    route_detail $drc_report
    incr round
  }
}

# Router markers left in the last report, and a stop on any open net.
proc router_markers {stage drc_report} {
  if {![design_is_routed]} {
    error "$stage: some nets are not routed"
  }
  set markers 0
  if {[file exists $drc_report]} {
    set drc [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $drc]]
    close $drc
  }
  puts "$stage: $markers router violations"
  return $markers
}
