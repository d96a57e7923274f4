# ============================================================================
# power_steps.tcl : views, readings and acceptance rule of the power ECO
# ============================================================================

# The power ECO's sessions time the slow, typical and fast corners together,
# so that the typical corner's clock-pin slew, which sign-off's power and
# slew limits read, is checked after every reroute (section 14.3 of the
# plan). Every view is release B's.
set_thread_count $::env(THREADS)
define_corners slow typ fast
foreach {corner libs} [list slow [list $::env(CELL_LIB) {*}$::env(MACRO_LIBS)] \
                            typ  [list $::env(TYP_CELL_LIB) {*}$::env(TYP_MACRO_LIBS)] \
                            fast [list $::env(FAST_CELL_LIB) {*}$::env(FAST_MACRO_LIBS)]] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(IN_DB)
source $::env(LAYER_RC)
set common [open $::env(FLOW_DIR)/common.tcl]
foreach line [split [read $common] "\n"] {
  if {[regexp {^set signal_layers } $line]} {
    eval $line
  }
}
close $common

set block       [ord::get_db_block]
set database    [ord::get_db]
set report_dir  $::env(REPORT_DIR)
set scratch     $::env(SCRATCH_DIR)

# ---------------------------------------------------------------- acceptance rule
# Section 14.3 of the plan: setup through every register below a resized
# clock buffer, and register clock-pin slew at the typical and slow corners.
set ::accept_setup      0.05
set ::clock_slew_typ    0.130
set ::clock_slew_slow   0.200

# ---------------------------------------------------------------- parasitics and constraints
# Capacitance is scaled as sign-off scales it: 1.12 slow, 1.00 typical,
# 0.88 fast.
set ::corner_scales {slow 1.12 typ 1.00 fast 0.88}

proc read_extraction {label} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::scratch/${label}_$corner.spef
  }
}

# The constraints are read once the extraction is, so that the port
# reference register that at_mean_arrival picks is chosen on extracted
# clock arrivals, as sign-off picks it. Read before the parasitics, the
# release B rounds picked it on arrivals without wires (run 34, section 7).
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  set_dont_use {sg13g2_buf_1 sg13g2_inv_1 sg13g2_dlygate4sd1_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
    sg13g2_dfrbp_2}
}

proc extract_three {label} {
  define_process_corner -ext_model_index 0 $::env(RCX)
  extract_parasitics -ext_model_file $::env(RCX)
  set applied 1.0
  foreach {corner scale} $::corner_scales {
    adjust_rc -cc_factor [expr {$scale / $applied}] -gndc_factor [expr {$scale / $applied}]
    set applied $scale
    write_spef $::scratch/${label}_$corner.spef
  }
  read_extraction $label
}

# Extraction drops the router's patches, so the database is written first.
proc write_and_extract_corners {stage label} {
  write_db $::env(OUT_DB)
  extract_three $label
  report_slack $stage after
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $::report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $::report_dir/${stage}_hold.rpt
}

# The global router writes its congestion markers to the file that it is
# given, and with none it wrote them under a stale, garbled name in run 33
# (ODB-0269) and run 35. Every incremental start here names its file.
proc start_incremental {label} {
  global_route -start_incremental -congestion_report_file $::report_dir/congestion_${label}_start.rpt
}

# As refresh_diode_routes of the release B rounds, with a named report file.
proc refresh_diodes {label} {
  start_incremental $label
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      $iterm connect $net
      incr count
    }
  }
  set overflow [route_checked $label -end_incremental]
  puts "$label: $count diode pins connected again, overflow $overflow"
}

# The resize is made before the global router's incremental session opens,
# and the routes saved with the database are those of the nets before it.
# Reconnecting one pin of each changed net inside an incremental route lays
# it again, as refresh_diodes does for the diodes' nets.
proc refresh_nets {label names} {
  start_incremental $label
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
    incr count
  }
  set overflow [route_checked $label -end_incremental]
  puts "$label: $count changed nets laid again, overflow $overflow"
}

# ---------------------------------------------------------------- the clock network
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A dummy load is a buffer or inverter of the tree whose output drives nothing.
proc is_dummy {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return 0
  }
  set net [output_net $inst]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] < 2}]
}

# Cells of the clock network, found from the clock ports through buffers,
# inverters, clock gates and release B's delay cells: name -> level, the
# port's net being level 0.
proc clock_cells {} {
  set levels [dict create]
  foreach port {clk reg_clk} {
    set front [list [[$::block findBTerm $port] getNet]]
    set depth 0
    while {[llength $front] > 0} {
      incr depth
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![regexp {^sg13g2_(buf|inv|dlygate|lgcp|slgcp)} $master]} continue
          if {[dict exists $levels [$inst getName]]} continue
          dict set levels [$inst getName] $depth
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
      set front $next
    }
  }
  return $levels
}

# A leaf is a clk buffer_16 of the tree that drives only register clock pins
# and dummy loads; leaves of reg_clk stay. Release B's delay buffers and the
# flow's clock sink buffers are no leaves: in run 38 the last buffer of a
# delay chain was taken for one, and its chain's offset would have moved. A leaf on a net that also holds a register
# (release B's advanced registers, and the registers that the clock tree
# stage placed there) is "held": that register's offset is measured against
# the registers below its net, so such a leaf may only go to buf_8, and
# only where the offset keeps its place (power_plan.tcl). Leaves feeding a
# delay chain drive a buffer and are no leaves. Returns the free and the
# held leaves.
proc clock_leaves {levels} {
  set free {}
  set held {}
  dict for {name level} $levels {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || [string match *clock_delay_buffer* $name]
        || [string match clock_sink_buffer_* $name]} continue
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    set registers 0
    set other 0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[is_register $sink] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {![is_dummy $sink]} {
        incr other
      }
    }
    if {$registers == 0 || $other > 0 || [clock_source $inst] ne "clk"} continue
    if {[held_register $inst] ne ""} {
      lappend held $inst
    } else {
      lappend free $inst
    }
  }
  return [list $free $held]
}

# The register on a leaf's input net, if any.
proc held_register {leaf} {
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a clock cell hangs below a clock gate.
proc is_gated {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    set inst $driver
  }
}

# The clock port that a clock cell hangs from.
proc clock_source {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
}

# The registers that a leaf clocks, each with its clock pin.
proc leaf_registers {leaf} {
  set registers {}
  foreach iterm [[output_net $leaf] getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      lappend registers [list [$iterm getInst] [sta::find_pin [[$iterm getInst] getName]/CLK]]
    }
  }
  return $registers
}

# Every register clock pin below clk.
proc clk_register_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    set driver ""
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [clock_source $driver] eq "clk"} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    } elseif {$driver eq "" && [llength [$clock getBTerms]] > 0 && [[lindex [$clock getBTerms] 0] getName] eq "clk"} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  return $pins
}

# ---------------------------------------------------------------- arrivals and slews
# The latest rising clock arrival at a pin, by corner, in ns from the edge.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [dict create]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e9}]
    if {![dict exists $late $corner] || $time > [dict get $late $corner]} {
      dict set late $corner $time
    }
  }
  $paths finish
  foreach corner {slow fast} {
    if {![dict exists $late $corner]} {
      error "power_eco: no $corner clock arrival at [get_full_name $pin]"
    }
  }
  return $late
}

proc arrivals {pins} {
  sta::find_timing
  set result [dict create]
  foreach pin $pins {
    dict set result $pin [clock_arrival $pin]
  }
  return $result
}

proc mean_arrival {arrivals corner} {
  set sum 0.0
  dict for {pin figures} $arrivals {
    set sum [expr {$sum + [dict get $figures $corner]}]
  }
  return [expr {$sum / [dict size $arrivals]}]
}

# The worst slew at a pin at one corner, in ns.
proc corner_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [string trim [$vertex slew_scenes_string $edge $scene max 0 4]])}]
  }
  return $worst
}

# The worst setup slack through a register: at its data, scan and output pins.
proc register_setup {inst} {
  set worst 1e30
  foreach name {D SCD Q} {
    if {[$inst findITerm $name] eq "NULL" || [[$inst findITerm $name] getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$inst getName]/$name] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ---------------------------------------------------------------- acceptance of resized clock buffers
# The leaves that the resize stage changed are listed with their masters
# before and after. A leaf that breaks the rule on the extraction after a
# reroute goes back one size: buf_4 to buf_8, buf_8 to the master it had.
proc resized_leaves {} {
  set file $::env(POWER_LEAVES)
  if {![file readable $file]} {
    error "power_eco: cannot read the resized leaves' list $file"
  }
  set stream [open $file]
  set leaves {}
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name before after
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "power_eco: resized leaf $name is not in the database"
    }
    lappend leaves [list $inst $before]
  }
  close $stream
  return $leaves
}

# Leaves whose registers miss the rule, with the reason.
proc rule_misses {} {
  set misses {}
  foreach entry [resized_leaves] {
    lassign $entry inst before
    if {[[$inst getMaster] getName] eq $before} continue
    set reasons {}
    foreach entry [leaf_registers $inst] {
      lassign $entry register pin
      set setup [register_setup $register]
      set register [$register getName]
      if {$setup < $::accept_setup} {
        lappend reasons [format "%s setup %.3f" $register $setup]
      }
      set typ [corner_slew $pin typ]
      set slow [corner_slew $pin slow]
      if {$typ > $::clock_slew_typ || $slow > $::clock_slew_slow} {
        lappend reasons [format "%s clock slew %.0f/%.0f ps" $register [expr {$typ * 1e3}] [expr {$slow * 1e3}]]
      }
    }
    if {[llength $reasons] > 0} {
      lappend misses [list $inst $before [lindex $reasons 0]]
    }
  }
  return $misses
}

proc undo_misses {label misses} {
  foreach miss $misses {
    lassign $miss inst before reason
    set master [[$inst getMaster] getName]
    set back [expr {$master eq "sg13g2_buf_4" && $before ne "sg13g2_buf_4" ? "sg13g2_buf_8" : $before}]
    $inst swapMaster [$::database findMaster $back]
    puts "$label: [$inst getName] back from $master to $back ($reason)"
  }
  return [llength $misses]
}

# ---------------------------------------------------------------- SRAM input slew
# As in the release B rounds: the SRAMs' inputs take at most 0.6 ns of slew
# at the slow corner, which repair_design leaves to drive-1 gates that have
# no larger size (run 23). An input over 0.54 ns gets a buffer beside its pin.
proc buffer_sram_inputs {label} {
  set index 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *_CLK $name]} continue
      set pin [sta::find_pin [$inst getName]/$name]
      if {[get_property $pin slew_max] <= 0.54} continue
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location $location \
        -buffer_name ${label}_macro_input_buffer_$index -net_name ${label}_macro_input_$index
      incr index
    }
  }
  puts "$label: $index SRAM inputs buffered"
}

# The resizer leaves the SRAMs' 64 fF output limit to the flow (release B
# ECO, run 33). In run 38 one output's net, 150 um long, went from 60 fF to
# 70 fF on the extraction after the resize's reroute and stayed there through
# a repair round. An output over 58 fF on the slow extraction gets a buffer
# beside its pin, ahead of the repair: inserted after it, in the next trial,
# the buffers cost the SRAM read paths 0.024 ns that no repair saw, and the
# round ended at +0.033 ns.
proc buffer_sram_outputs {label} {
  set scene [sta::find_scene slow]
  set index 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set load [expr {[[$pin net] capacitance $scene max] * 1e15}]
      if {$load <= 58.0} continue
      set loads {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend loads [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
      }
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      puts [format "%s: %s drives %.1f fF" $label [get_full_name $pin] $load]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
        -buffer_name ${label}_output_buffer_$index -net_name ${label}_output_$index
      incr index
    }
  }
  puts "$label: $index SRAM outputs buffered"
}

# ---------------------------------------------------------------- readings
# The release B rounds' reading, with the leaves that miss the acceptance
# rule counted as misses, so that a round that leaves one is not met.
proc power_reading {} {
  set reading [margin_reading]
  set misses [llength [rule_misses]]
  dict set reading rule $misses
  if {$misses > 0} {
    dict set reading met 0
  }
  return $reading
}

proc write_power_status {round label reading} {
  set line [format "%s setup %.4f hold %.4f slew %d capacitance %d rule %d deficit %.4f met %d" $label \
    [dict get $reading setup] [dict get $reading hold] [dict get $reading slew] \
    [dict get $reading capacitance] [dict get $reading rule] [dict get $reading deficit] [dict get $reading met]]
  puts "$round: $line"
  set status [open $::report_dir/${round}.status a]
  puts $status $line
  close $status
}
