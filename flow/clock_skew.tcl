# ============================================================================
# clock_skew.tcl : clock delay and advance at failing registers
# ============================================================================

# Release B's misses mostly end at registers whose own paths have time to
# spare: over 4 ns after the register-read and event registers, and 0.2 to
# 3.6 ns after the UPDATE loop's pointer and forwarding registers, while the
# READ flops that start the loop have 0.8 to 2.3 ns at their inputs (trial
# of run 27a). Repair alone stalled there at -0.190 ns. Such a capturing
# register is clocked later and such a launching register earlier, each
# within its hold slack at the fast corner.

proc pin_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Timing pins of a cell by direction, its clock pins left out. A prefix
# keeps one port of a two-port SRAM.
proc cell_pins {inst direction {prefix ""}} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$direction eq "input" && ![$iterm isInputSignal]} continue
    if {$direction eq "output" && ![$iterm isOutputSignal]} continue
    if {![string match ${prefix}* [[$iterm getMTerm] getName]]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && $pin ne "NULL" && ![get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Endpoint and start pins of failing setup paths, read out at once, since
# each later search frees the paths.
proc failing_pins {end margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend pins [get_property $path $end]
  }
  return $pins
}

# Only a clock pin driven directly by a tree buffer qualifies, never one
# behind a clock gate.
proc on_buffered_clock {inst {clock CLK}} {
  set iterm [$inst findITerm $clock]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [string match sg13g2_buf_* [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}

# Each register or SRAM port that captures a failing path, and whose own
# outputs have slack, gets buf_2 stages on its clock pin beside that pin,
# about 0.15 ns each at the slow corner and 0.07 ns at the fast one, at most
# three. An SRAM port's outputs are its read data. The buffers and their nets
# take different names, since a net named like an instance loses its inner
# nodes when a SPEF is read (STA-1652, run 30g).
proc delay_capture_clocks {label margin hold_floor} {
  set index 0
  foreach endpoint [failing_pins endpoint 0.0] {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set prefix ""
    set clock CLK
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^([AB]_)} [[$iterm getMTerm] getName] -> prefix]} continue
      set clock ${prefix}CLK
    }
    if {![on_buffered_clock $inst $clock]} continue
    set clock_pin [sta::find_pin [$inst getName]/$clock]
    set box [[$inst findITerm $clock] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    for {set stage 0} {$stage < 3} {incr stage} {
      if {[pin_slack [list $endpoint] slack_max] >= $margin} break
      set room [pin_slack [cell_pins $inst output $prefix] slack_max]
      set hold [pin_slack [cell_pins $inst input $prefix] slack_min]
      if {$room < 0.15 + $margin || $hold < 0.07 + $hold_floor} break
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $clock_pin] -location $location \
        -buffer_name ${label}_clock_delay_buffer -net_name ${label}_clock_delay
      incr index
    }
    if {$stage > 0} {
      puts [format "%s: %s slack %.3f ns after %d clock delay stages" $label [get_full_name $endpoint] \
        [pin_slack [list $endpoint] slack_max] $stage]
    }
  }
  puts "$label: $index clock delay buffers"
}

# Each register that launches a path short of the margin on the round's
# extraction, and whose inputs have slack, is listed at the start of the
# round. Its clock pin later moves from its leaf net to the net above it,
# about one buffer delay earlier. That connection is changed in the database,
# so it is made only after the round's last resizer command, ahead of the
# reroute.
proc launch_candidates {label margin hold_floor} {
  set names {}
  foreach start [failing_pins startpoint $margin] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![on_buffered_clock $inst] || [$inst getName] in $names} continue
    set inputs  [pin_slack [cell_pins $inst input] slack_max]
    set outputs [pin_slack [cell_pins $inst output] slack_min]
    if {$inputs < 0.3 + $margin || $outputs < 0.15 + $hold_floor} continue
    lappend names [$inst getName]
    puts [format "%s: %s to be clocked earlier, input slack %.3f ns, output hold %.3f ns" \
      $label [$inst getName] $inputs $outputs]
  }
  return $names
}

proc advance_launch_clocks {label names} {
  set block [ord::get_db_block]
  set moved 0
  foreach name $names {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm CLK]
    set upper NULL
    foreach other [[$clock_iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set upper [[[$other getInst] findITerm A] getNet]
      }
    }
    if {$upper eq "NULL" || [llength [$upper getITerms]] > 8} continue
    $clock_iterm disconnect
    $clock_iterm connect $upper
    incr moved
    puts "$label: $name clocked from [$upper getName]"
  }
  puts "$label: $moved registers clocked one stage earlier"
}
