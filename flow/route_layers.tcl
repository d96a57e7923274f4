# ============================================================================
# route_layers.tcl : global-routing layers, adjustments and macro regions
# ============================================================================

# ---------------------------------------------------------------- layers
# Signals and clocks stay on Metal2 to Metal5, and the floorplan already put
# every routing layer on the cells' 0.48 x 0.42 um grid. Metal2 carries most
# pin access, so the global router gets only 40% of its tracks. At 35% one
# Metal2 edge at the mouth of a hunt channel stayed over capacity (run 18).
# TopMetal1 is in the range only with no capacity, so that the router's own
# rule for the top layer of its range does not decide Metal5 over the macros,
# and no signal is routed above it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2    0.60
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 1.00

# ---------------------------------------------------------------- macro regions
# No bus crosses a macro in the facing-pair floorplan. A net routed on Metal5
# over a macro has to come down to the pin row through Metal4, which the macro
# blocks, and run 17 left five such edges over capacity at hunt bank 1.
# Metal5 over every macro therefore has no capacity.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
}
