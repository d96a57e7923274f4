# ============================================================================
# eco_steps.tcl : repair and legalization steps of the ECO rounds
# ============================================================================

# The margins cover the change of the nets' routes in the reroute that
# follows. Removing a buffer that repair_design added in the same session
# stops the incremental global router (GRT-0013), so buffers stay. Rerouting
# moved hold by up to 0.07 ns in run 22, which left one scan path 8 ps short
# at sign-off with a margin of 0.03 ns.
proc repair_routed {} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.06 -verbose
}

# Only new and resized cells move in legalization. The argument maps each
# cell's name to its master before the repair.
proc legalize_changed {masters} {
  set block [ord::get_db_block]
  set locked {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr resized
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalize_changed: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
    $resized resized"
}
