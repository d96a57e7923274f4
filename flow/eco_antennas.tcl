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

# ---------------------------------------------------------------- nets left with markers
# The later stages reroute only the nets that they change, so a short that
# the last detailed route left would reach the GDS. The signal nets named in
# its markers are routed afresh. Where a marker touches a supply pin, its box
# is closed to the router on its layer for that route, since the router
# otherwise lays the same via again. The router reads the obstructions only
# in its first run of a session, so this route comes first.
source $::env(FLOW_DIR)/route_detail.tcl
set tech [ord::get_db_tech]
set names {}
set closed {}
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set drc [open $report_dir/eco_route_drc.rpt]
  set text [read $drc]
  close $drc
  foreach {-> sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set supply 0
    foreach source $sources {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        lappend names [$net getName]
      }
    }
    if {$supply && [$tech findLayer $layer] ne "NULL"} {
      lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    }
  }
}
set rerouted 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco_antennas: $rerouted nets with router markers routed afresh, [llength $closed] boxes closed"
if {$rerouted > 0} {
  route_detail $report_dir/eco_route_drc.rpt
}
foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}

# ---------------------------------------------------------------- antennas
repair_routed_antennas $report_dir/antenna_eco.rpt $report_dir/eco_route_drc.rpt
router_markers eco_antennas $report_dir/eco_route_drc.rpt

write_and_extract eco after
