# ============================================================================
# cts.tcl : clock trees, macro clock lead and timing repair
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/buffer_chains.tcl

read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal $signal_layers -clock $signal_layers
# Release B withdraws buf_1, inv_1 and dlygate4sd1_1, so repair leaves them out too.
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# ---------------------------------------------------------------- macro clock pins off the tree
# The tree builder would give the SRAMs a balanced tree of their own. They
# are taken off before the tree is built and hung on it afterwards, so that
# they are clocked a little ahead of the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    dict lappend macro_clock_pins $inst $iterm
    $iterm disconnect
  }
}
puts "cts: [llength [concat {*}[dict values $macro_clock_pins]]] macro clock pins taken off clk"

# ---------------------------------------------------------------- tree
# The kit's fanout limit of 8 binds the clock too, so leaf clusters hold at
# most eight sinks and the trunk is buffered every 100 um. The clock nets keep
# the default rule, since timing repair after the tree can stop on nets that
# carry a non-default one (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf                     sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     100 \
  -apply_ndr                    none \
  -repair_clock_nets
detailed_placement

# ---------------------------------------------------------------- sinks far from their buffer
# A branch buffer whose branch point falls on a macro is legalized to the
# macro's edge, and the registers that it drives directly can then lie 1 mm
# away, beyond the macro (run 21: 0.37 ns of slew at the typical corner on
# u_context.bank_data[54]). Registers over 150 um from their driver get a
# buffer of their own, one for each group within 100 um.
set far_dbu   [ord::microns_to_dbu 150]
set group_dbu [ord::microns_to_dbu 100]
set index 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match sg13g2_buf_* [[$sink getMaster] getName]]} continue
    set box [$sink getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "cts: no timing pin for [[$iterm getInst] getName]"
      }
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                       [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clock_sink_buffer_$index -net_name clock_sink_$index
    puts "cts: [llength $pins] sinks of [$net getName] on clock_sink_buffer_$index at $location"
    incr index
  }
}
detailed_placement

# insert_buffer adds a number to each name, so the buffers are counted by
# their prefix. In the first run of this step, get_pins found no pin behind
# an escaped name and 20 of the 21 buffers were never made.
set made 0
foreach inst [$block getInsts] {
  if {[string match clock_sink_buffer_* [$inst getName]]} {
    incr made
  }
}
if {$made != $index} {
  error "cts: $index clock sink buffers planned, $made in the design"
}

# ---------------------------------------------------------------- macro clock lead
# Each macro gets a buffer of its own beside its clock pins, which keeps the
# pins' slew within the SRAM's 0.38 ns limit wherever the tree ends. The
# buffer is fed from the ungated tree net whose arrival, one buffer delay
# later, puts the macro about 0.15 ns ahead of the mean register. A net is
# chosen only while it stays within the fanout limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

set total 0.0
set registers [all_registers -clock clk -clock_pins]
foreach pin $registers {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $registers]}]

set buffer_delay 0.15
set lead         0.15
set target [expr {$register_mean - $lead - $buffer_delay}]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {[tree_root $net] ne "clk"} continue
  set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  lappend tree_nets [list $net {*}[$inst getLocation] $arrival]
}
puts [format "cts: register mean %.3f ns, %d tree nets of clk" $register_mean [llength $tree_nets]]

# Only Metal5 runs over a macro, so a wire can cross one east-west but never
# north-south. A candidate must reach the clock pins by an L-shaped path
# whose north-south leg clears every macro, or the routed wire detours round
# the macro (the counter pins face a channel that opens only to the west).
set macro_boxes {}
set margin [ord::microns_to_dbu 2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                              [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
}

proc crosses_macro {x y0 y1 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}

# Cost of a candidate: its miss of the target arrival, plus 1 ps for every
# 2 um between the tree net's driver and the macro's clock pins.
set buffer_sites {}
dict for {macro iterms} $macro_clock_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set best ""
  set best_cost 1e12
  foreach candidate $tree_nets {
    lassign $candidate net nx ny arrival
    if {[llength [$net getITerms]] > 8} continue
    if {[crosses_macro $nx $ny $y $macro_boxes] && [crosses_macro $x $ny $y $macro_boxes]} continue
    set distance [ord::dbu_to_microns [expr {abs($nx - $x) + abs($ny - $y)}]]
    set cost [expr {abs($arrival - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no tree net with room for [$macro getName]"
  }
  foreach iterm $iterms {
    $iterm connect $best
  }
  dict set buffer_sites $macro [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "cts: [$macro getName] on [$best getName]"
}

# The pins were moved by the database, so the estimate is redone before the
# resizer splits the nets.
estimate_parasitics -placement
set index 0
dict for {macro iterms} $macro_clock_pins {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [dict get $buffer_sites $macro] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
  incr index
}
detailed_placement

# ---------------------------------------------------------------- constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/slew_target.tcl
estimate_parasitics -placement

# Lead of each macro clock pin on the mean register arrival, late at the slow
# corner and early at the fast one.
proc report_macro_lead {file} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  set out [open $file w]
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [get_property $pin $property]}]
    }
    set mean [expr {$total / [llength $registers]}]
    puts $out [format "%-5s register mean %.3f ns over %d clock pins" $corner $mean [llength $registers]]
    foreach pin $macros {
      set arrival [get_property $pin $property]
      puts $out [format "%-5s %-40s %.3f ns, lead %.3f ns" $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
    }
  }
  close $out
}
report_macro_lead $report_dir/macro_clock_lead.rpt
report_clock_skew -setup > $report_dir/cts_skew.rpt

# ---------------------------------------------------------------- timing repair
# Setup is repaired before hold so that hold buffers see the final sizes. The
# hold margin covers the change from estimated to extracted parasitics.
repair_timing -setup -repair_tns 100 -verbose
if {[remove_buffer_chains cts 3]} {
  repair_timing -setup -repair_tns 100 -verbose
  puts "cts: [llength [buffer_chains 3]] buffers left in chains"
}
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_macro_lead $report_dir/macro_clock_lead.rpt

write_db $::env(OUT_DB)
