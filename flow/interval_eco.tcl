# ============================================================================
# interval_eco.tcl : interval interrupt added to the release B database
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(FLOW_DIR)/route_detail.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/slew_target.tcl
set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set database [ord::get_db]

# ---------------------------------------------------------------- release B database
remove_fillers
read_spef -corner slow $::env(IN_SPEF)_slow.spef
read_spef -corner fast $::env(IN_SPEF)_fast.spef
report_slack interval_change before

set before [cell_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $signal_layers -clock $signal_layers
pin_access
source $::env(FLOW_DIR)/route_layers.tcl
set overflow [route_checked interval_change_base]
refresh_diode_routes interval_change_diodes
estimate_parasitics -global_routing
read_spef -corner slow $::env(IN_SPEF)_slow.spef
read_spef -corner fast $::env(IN_SPEF)_fast.spef

# insert_buffer and the placer need the detailed placer's grid, which one
# placement with every cell locked builds (section 11 of the plan).
legalize_changed $masters
global_route -start_incremental

# ---------------------------------------------------------------- objects of the frozen logic
# Registers keep their RTL names through synthesis, scan and both ECOs, so
# each is found by the register that it holds.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register] && [$inst findITerm Q] ne "NULL"} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "interval_eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "interval_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_net {name} {
  return [pin_net [register $name] Q]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell is placed at the mean of the cells that it connects to, and
# legalization then moves it to the nearest free site.
proc add_cell {name master anchors connections} {
  set inst [odb::dbInst_create $::block [$::database findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "interval_eco: cell $name was not created"
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [center $anchor] ax ay
    incr x $ax
    incr y $ay
  }
  $inst setLocation [expr {$x / [llength $anchors]}] [expr {$y / [llength $anchors]}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "interval_eco: net [$net getName] has no driving cell"
}

# ---------------------------------------------------------------- inputs of the change
set decode_stage  [register u_regs.decode_stage]
set access_write  [register u_regs.access_write]
set access_data   [register {u_regs.access_wdata[0]}]
set counter_wait  [register u_regs.counter_wait]
set active_sel    [register u_counters.active_sel]
set init_active   [register init_active]
set interrupt     [register interrupt]
set read_data_0   [register {port_rdata[0]}]
set read_data_1   [register {port_rdata[1]}]
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [register "u_regs.access_address\[$bit\]"]
}
set address_net {}
foreach flop $address {
  lappend address_net [pin_net $flop Q]
}

# ---------------------------------------------------------------- swap detect
# The active set select toggles exactly when a swap is taken, so its D and Q
# differ in that cycle. Both gates sit beside the select flop, at the
# counter unit, and the one set net crosses to the register unit.
set swap [add_net interval_swap]
add_cell interval_swap_xor sg13g2_xor2_1 [list $active_sel] \
  [list A [pin_net $active_sel D] B [pin_net $active_sel Q] X $swap]

# A swap while the memories are still cleared after a core reset closes no
# second, so it sets nothing. init_active resets to 1, and synthesis holds
# such a register inverted in a clearing flop, so that flop's Q is high once
# initialization has ended. It has 0.2 ns of setup slack on its own paths
# and reaches the gate through a buffer beside the flop. The set net runs
# about 1 mm to the register unit, hence the drive of 4.
if {![string match {*$_DFF_PN1_} [$init_active getName]] || [$init_active findITerm RESET_B] eq "NULL"} {
  error "interval_eco: init_active is not held inverted in a clearing flop"
}
set initialized [add_net interval_initialized]
add_cell interval_init_buffer sg13g2_buf_2 [list $init_active] \
  [list A [pin_net $init_active Q] X $initialized]
set swap_after_init [add_net interval_swap_after_init]
add_cell interval_set_gate sg13g2_and2_1 [list $active_sel] \
  [list A $swap B $initialized X $swap_after_init]
set interval_set [add_net interval_set]
add_cell interval_set_buffer sg13g2_buf_4 [list $active_sel] \
  [list A $swap_after_init X $interval_set]

# ---------------------------------------------------------------- address decode
# Page 0 with offset 0 (ID), 3 (GLOBAL_EVENT) or 6 (GLOBAL_ENABLE). The low
# address bits already carry the tightest read paths of the register unit
# (0.17 to 0.66 ns on release B), so each gets one buffer beside its flop
# and the decode hangs behind it.
set low_bits {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $address $bit]
  set net [add_net interval_address_$bit]
  add_cell interval_address_buffer_$bit sg13g2_buf_2 [list $flop] \
    [list A [lindex $address_net $bit] X $net]
  lappend low_bits $net
}
lassign $low_bits a0 a1 a2 a3

set page_zero [add_net interval_page_zero]
add_cell interval_page_nor sg13g2_nor4_1 [lrange $address 8 11] \
  [list A [lindex $address_net 8] B [lindex $address_net 9] C [lindex $address_net 10] \
        D [lindex $address_net 11] Y $page_zero]
set offset_zero [add_net interval_offset_zero]
add_cell interval_offset_nor sg13g2_nor4_1 [lrange $address 4 7] \
  [list A [lindex $address_net 4] B [lindex $address_net 5] C [lindex $address_net 6] \
        D [lindex $address_net 7] Y $offset_zero]

# not_global is low for page 0 with offset bits 7 to 3 clear.
set not_global [add_net interval_not_global]
add_cell interval_global_nand sg13g2_nand3b_1 [lrange $address 3 11] \
  [list A_N $a3 B $page_zero C $offset_zero Y $not_global]

set anchors [concat [lrange $address 0 2] [list $read_data_0 $read_data_1]]
set id_hit [add_net interval_id_hit]
add_cell interval_id_nor sg13g2_nor4_1 $anchors \
  [list A $not_global B $a2 C $a1 D $a0 Y $id_hit]
set low_three [add_net interval_low_three]
add_cell interval_three_nand sg13g2_nand2_1 $anchors [list A $a1 B $a0 Y $low_three]
set event_hit [add_net interval_event_hit]
add_cell interval_event_nor sg13g2_nor3_1 $anchors \
  [list A $not_global B $low_three C $a2 Y $event_hit]
set high_two [add_net interval_high_two]
add_cell interval_six_nand sg13g2_nand2_1 $anchors [list A $a2 B $a1 Y $high_two]
set enable_hit [add_net interval_enable_hit]
add_cell interval_enable_nor sg13g2_nor3_1 $anchors \
  [list A $not_global B $high_two C $a0 Y $enable_hit]

# ---------------------------------------------------------------- register writes
# Writes take effect in the decode stage, as every other register write.
set write_anchors [list $decode_stage $access_write $access_data]
set decoded_write [add_net interval_decoded_write]
add_cell interval_write_and sg13g2_and2_1 $write_anchors \
  [list A [pin_net $decode_stage Q] B [pin_net $access_write Q] X $decoded_write]
set keep_event [add_net interval_keep_event]
add_cell interval_clear_nand sg13g2_nand3_1 $write_anchors \
  [list A $decoded_write B $event_hit C [pin_net $access_data Q] Y $keep_event]
set enable_write [add_net interval_enable_write]
add_cell interval_enable_and sg13g2_and2_1 $write_anchors \
  [list A $decoded_write B $enable_hit X $enable_write]

# ---------------------------------------------------------------- interval registers
# Both are core scan flops with the core reset, beside the read data
# register that reads them. The set from a swap wins over a clear.
set event_net  [add_net {u_regs.interval_event}]
set enable_net [add_net {u_regs.interval_enable}]
set event_next [add_net interval_event_next]
set enable_next [add_net interval_enable_next]
set flop_anchors [list $read_data_0 $read_data_1 $access_data]

set event_flop [add_cell {u_regs.interval_event$_DFF_PN0_} sg13g2_sdfrbpq_1 $flop_anchors \
  [list D $event_next Q $event_net]]
set enable_flop [add_cell {u_regs.interval_enable$_DFFE_PN0P_} sg13g2_sdfrbpq_1 $flop_anchors \
  [list D $enable_next Q $enable_net]]
add_cell interval_event_gate sg13g2_a21o_1 [list $event_flop] \
  [list A1 $event_net A2 $keep_event B1 $interval_set X $event_next]
add_cell interval_enable_mux sg13g2_mux2_1 [list $enable_flop] \
  [list A0 $enable_net A1 [pin_net $access_data Q] S $enable_write X $enable_next]

# ---------------------------------------------------------------- interrupt
# The interval interrupt joins the channel interrupts ahead of the core's
# interrupt register, whose synchronizer into reg_clk is unchanged.
set pending_net [pin_net $interrupt D]
set interrupt_next [add_net interval_interrupt_next]
[$interrupt findITerm D] disconnect
add_cell interval_interrupt_gate sg13g2_a21o_1 [list $interrupt] \
  [list A1 $event_net A2 $enable_net B1 $pending_net X $interrupt_next]
[$interrupt findITerm D] connect $interrupt_next

# ---------------------------------------------------------------- read data
# A read of page 0 that is not a counter read returns revision 1.1's ID and
# the two new registers. Bit 0 of the old read value is 1 for ID and 0 at
# offsets 3 and 6, and bit 1 is 0 for ID, so bit 0 is inverted where it
# differs and bit 1 is set for ID.
set plain_read [add_net interval_plain_read]
add_cell interval_read_nor sg13g2_nor2_1 [list $counter_wait $access_write $read_data_0] \
  [list A [pin_net $counter_wait Q] B [pin_net $access_write Q] Y $plain_read]

set register_bits [add_net interval_register_bits]
add_cell interval_register_gate sg13g2_a22oi_1 [list $read_data_0] \
  [list A1 $event_hit A2 $event_net B1 $enable_hit B2 $enable_net Y $register_bits]
set bit_0_differs [add_net interval_bit_0_differs]
add_cell interval_differs_nand sg13g2_nand2b_1 [list $read_data_0] \
  [list A_N $id_hit B $register_bits Y $bit_0_differs]
set flip_0 [add_net interval_flip_0]
add_cell interval_flip_and sg13g2_and2_1 [list $read_data_0] \
  [list A $plain_read B $bit_0_differs X $flip_0]

set old_0 [pin_net $read_data_0 D]
set new_0 [add_net interval_read_data_0]
[$read_data_0 findITerm D] disconnect
add_cell interval_read_xor sg13g2_xor2_1 [list $read_data_0] [list A $old_0 B $flip_0 X $new_0]
[$read_data_0 findITerm D] connect $new_0

set old_1 [pin_net $read_data_1 D]
set new_1 [add_net interval_read_data_1]
[$read_data_1 findITerm D] disconnect
add_cell interval_read_or sg13g2_a21o_1 [list $read_data_1] \
  [list A1 $plain_read A2 $id_hit B1 $old_1 X $new_1]
[$read_data_1 findITerm D] connect $new_1

# ---------------------------------------------------------------- clock, reset and scan enable
# Each new flop joins the nearest clk leaf of the tree that still has room
# under the fanout limit of 8, so that no clock buffer is added. The core
# reset and the scan enable are taken alike from the nearest flop whose net
# has room and comes from the same source through buffers alone.
proc net_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver_of $net]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  error "interval_eco: no source found for [$net getName]"
}

proc nearest_net {inst pin limit source} {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e30
  foreach flop [dict values $::registers] {
    if {$flop eq $inst || [$flop findITerm $pin] eq "NULL"} continue
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks + 1 > $limit} continue
    lassign [center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance >= $best_distance || [net_source $net] ne $source} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "interval_eco: no $pin net from $source with room near [$inst getName]"
  }
  puts "interval_eco: [$inst getName]/$pin on [$best getName]"
  return $best
}

set reset_source [net_source [pin_net $interrupt RESET_B]]
foreach flop [list $event_flop $enable_flop] {
  [$flop findITerm CLK] connect [nearest_net $flop CLK 8 clk]
  [$flop findITerm RESET_B] connect [nearest_net $flop RESET_B 8 $reset_source]
  [$flop findITerm SCE] connect [nearest_net $flop SCE 8 scan_en]
}

# ---------------------------------------------------------------- scan chain
# The two flops go into the core chain link that passes nearest to them:
# between a flop and its successor, so that neither new flop ends a chain.
proc chain_successor {flop} {
  foreach iterm [[pin_net $flop Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return ""
}

lassign [center $event_flop] ex ey
set link ""
set link_distance 1e30
foreach flop [dict values $registers] {
  if {$flop in [list $event_flop $enable_flop] || [$flop findITerm SCD] eq "NULL"} continue
  if {[net_source [pin_net $flop CLK]] ne "clk"} continue
  set next [chain_successor $flop]
  if {$next eq "" || [net_source [pin_net [$next getInst] CLK]] ne "clk"} continue
  lassign [center $flop] fx fy
  set distance [expr {abs($fx - $ex) + abs($fy - $ey)}]
  if {$distance < $link_distance} {
    set link [list $flop $next]
    set link_distance $distance
  }
}
if {$link eq ""} {
  error "interval_eco: no core chain link found"
}
lassign $link chain_flop chain_next
puts "interval_eco: chain link [$chain_flop getName] -> [[$chain_next getInst] getName]"
$chain_next disconnect
[$event_flop findITerm SCD] connect [pin_net $chain_flop Q]
[$enable_flop findITerm SCD] connect $event_net
$chain_next connect $enable_net

global_connect
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "interval_eco: $added cells added"

# ---------------------------------------------------------------- placement and global route
protect_sram_pins interval_change
legalize_changed $masters
destroy_wires interval_change [changed_nets $before]
set overflow [route_checked interval_change -end_incremental]
require_no_overflow interval_change $overflow
check_placement -verbose

# The new paths, timed at global route before they are routed. The new nets
# take the global router's estimate, and every other net its extracted
# values. Repair is left to the rounds on the extraction after the route.
# A full pass of required times comes first: after a clock pin changes, the
# timer's running worst slack kept a stale endpoint whose slack read as
# minus its arrival (-3.167 ns in the release B ECO of run 31).
estimate_parasitics -global_routing
read_spef -corner slow $::env(IN_SPEF)_slow.spef
read_spef -corner fast $::env(IN_SPEF)_fast.spef
sta::find_requireds
report_slack interval_change global_route
set endpoints {}
foreach flop [list $event_flop $enable_flop $interrupt $read_data_0 $read_data_1] {
  lappend endpoints [sta::find_pin [$flop getName]/D]
}
report_checks -path_delay max -to $endpoints -endpoint_path_count 1 -group_path_count 5 \
  -fields {cap slew} -digits 3 > $report_dir/interval_global_route_setup.rpt
report_checks -path_delay min -to $endpoints -endpoint_path_count 1 -group_path_count 5 \
  -digits 3 > $report_dir/interval_global_route_hold.rpt
report_checks -path_delay max -from [list [sta::find_pin [$event_flop getName]/CLK] \
  [sta::find_pin [$enable_flop getName]/CLK]] -endpoint_path_count 1 -group_path_count 5 -digits 3 \
  >> $report_dir/interval_global_route_setup.rpt

# ---------------------------------------------------------------- read data clock
# The OR on read data bit 1 lands on a register read path with about 0.2 ns
# of slack, and the repair rounds work to a margin of 0.05 ns on top of the
# move from this estimate to the extraction. A read data register left with
# less than 0.1 ns here is clocked one buf_2 stage later, about 0.15 ns at
# the slow corner and 0.07 ns at the fast one. Its outputs have over 7 ns
# into the port side. Its inputs must keep 0.02 ns of hold after the delay,
# and the new short path from the counter read flag sets that figure.
set late {}
foreach flop [list $read_data_0 $read_data_1] {
  set setup [get_property [sta::find_pin [$flop getName]/D] slack_max]
  set hold [expr {min([get_property [sta::find_pin [$flop getName]/D] slack_min], \
                      [get_property [sta::find_pin [$flop getName]/SCD] slack_min])}]
  puts [format "interval_eco: %s D setup %.3f ns, D and SCD hold %.3f ns" [$flop getName] $setup $hold]
  if {$setup < 0.1} {
    if {$hold < 0.09} {
      error "interval_eco: [$flop getName] has no hold slack for a clock delay"
    }
    lappend late $flop
  }
}

if {[llength $late] > 0} {
  set before_delay [cell_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set index 0
  foreach flop $late {
    set delayed [add_net interval_clock_delay_$index]
    $delayed setSigType CLOCK
    set clock [pin_net $flop CLK]
    [$flop findITerm CLK] disconnect
    add_cell interval_clock_delay_buffer_$index sg13g2_buf_2 [list $flop] [list A $clock X $delayed]
    [$flop findITerm CLK] connect $delayed
    incr index
  }
  protect_sram_pins interval_clock_delay
  legalize_changed $masters
  destroy_wires interval_clock_delay [changed_nets $before_delay]
  set overflow [route_checked interval_clock_delay -end_incremental]
  require_no_overflow interval_clock_delay $overflow

  estimate_parasitics -global_routing
  read_spef -corner slow $::env(IN_SPEF)_slow.spef
  read_spef -corner fast $::env(IN_SPEF)_fast.spef
  sta::find_requireds
  report_slack interval_change clock_delay
  foreach flop $late {
    set data [sta::find_pin [$flop getName]/D]
    puts [format "interval_eco: %s clocked later, D setup %.3f ns, hold %.3f ns, SCD hold %.3f ns" \
      [$flop getName] [get_property $data slack_max] [get_property $data slack_min] \
      [get_property [sta::find_pin [$flop getName]/SCD] slack_min]]
  }
  report_checks -path_delay max -to $endpoints -endpoint_path_count 1 -group_path_count 5 \
    -fields {cap slew} -digits 3 > $report_dir/interval_clock_delay_setup.rpt
  report_checks -path_delay min -to $endpoints -endpoint_path_count 1 -group_path_count 5 \
    -digits 3 > $report_dir/interval_clock_delay_hold.rpt
}

# ---------------------------------------------------------------- detailed route
route_detail $report_dir/eco_route_drc.rpt
write_db $::env(OUT_DB)
