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

# ---------------------------------------------------------------- moves of one round
# Every endpoint short of the margin is read from one timing snapshot, and
# the moves are chosen for all of them before any is made. Each register or
# SRAM port that captures such a path, and whose own outputs have room, gets
# buf_2 stages on its clock pin beside that pin, about 0.15 ns each at the
# slow corner and 0.07 ns at the fast one, at most three. An SRAM port's
# outputs are its read data. Each register that launches such a path, and
# whose inputs have room, is clocked one buffer earlier. A register is never
# both delayed and advanced, and a launch is dropped where a delayed register
# feeds it or where it feeds a delayed register with hold to spare for one
# move only. The buffers and their nets take different names, since a net
# named like an instance loses its inner nodes when a SPEF is read (STA-1652,
# run 30g). The launches are returned, and made after the round's last
# resizer command.
set ::stage_delay_slow 0.15
set ::stage_delay_fast 0.07
set ::advance_slow     0.15

proc endpoint_port {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list "" CLK]
  }
  if {![regexp {^([AB]_)} [[$iterm getMTerm] getName] -> prefix]} {
    return {}
  }
  return [list $prefix ${prefix}CLK]
}

proc plan_clock_moves {label margin hold_floor} {
  sta::find_requireds
  set captures [dict create]
  set launches [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 8 \
                  -unique_paths_to_endpoint -slack_max $margin] {
    set slack [get_property $path slack]
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end ne "NULL" && $end ne ""} {
      set port [endpoint_port $end]
      if {$port ne {}} {
        set key [list [[$end getInst] getName] {*}$port]
        if {![dict exists $captures $key] || [dict get $captures $key] > $slack} {
          dict set captures $key $slack
        }
      }
    }
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start ne "NULL" && $start ne "" && ![[[$start getInst] getMaster] isBlock]} {
      dict set launches [[$start getInst] getName] 1
    }
  }
  puts "$label: [dict size $captures] capturing and [dict size $launches] launching cells short of\
    [format %.3f $margin] ns"

  set block [ord::get_db_block]
  set delayed [dict create]
  dict for {key slack} $captures {
    lassign $key name prefix clock
    set inst [$block findInst $name]
    if {[string match *lgcp* [[$inst getMaster] getName]] || ![on_buffered_clock $inst $clock]} continue
    set room [pin_slack [cell_pins $inst output $prefix] slack_max]
    set hold [pin_slack [cell_pins $inst input $prefix] slack_min]
    set stages [expr {int(ceil(($margin - $slack) / $::stage_delay_slow))}]
    set stages [expr {min($stages, 3, int(floor(($room - $margin) / $::stage_delay_slow)),
                          int(floor(($hold - $hold_floor) / $::stage_delay_fast)))}]
    if {$stages > 0} {
      dict set delayed $key $stages
    }
  }

  set delayed_cells [dict create]
  dict for {key stages} $delayed {
    dict set delayed_cells [lindex $key 0] $stages
  }
  set early {}
  foreach name [dict keys $launches] {
    if {[dict exists $delayed_cells $name]} continue
    set inst [$block findInst $name]
    if {[string match *lgcp* [[$inst getMaster] getName]] || ![on_buffered_clock $inst]} continue
    set inputs  [pin_slack [cell_pins $inst input] slack_max]
    set outputs [pin_slack [cell_pins $inst output] slack_min]
    if {$inputs < 0.3 + $margin || $outputs < 0.15 + $hold_floor} continue
    if {[conflicts_with_delays $inst $delayed_cells $margin $hold_floor]} continue
    lappend early $name
    puts [format "%s: %s to be clocked earlier, input slack %.3f ns, output hold %.3f ns" \
      $label $name $inputs $outputs]
  }

  set count 0
  dict for {key stages} $delayed {
    lassign $key name prefix clock
    set inst [$block findInst $name]
    set clock_pin [sta::find_pin $name/$clock]
    set box [[$inst findITerm $clock] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $clock_pin] -location $location \
        -buffer_name ${label}_clock_delay_buffer -net_name ${label}_clock_delay
      incr count
    }
    puts [format "%s: %s%s clocked %d stages later, worst slack %.3f ns" $label $name \
      [expr {$prefix eq "" ? "" : " port $prefix"}] $stages [dict get $captures $key]]
  }
  puts "$label: $count clock delay buffers, [llength $early] registers to be clocked earlier"
  return $early
}

# A launch is dropped where a delayed cell starts a setup path into it that
# both moves together would take below the margin, or ends a hold path from
# it that both moves together would take below the hold floor.
proc conflicts_with_delays {inst delayed_cells margin hold_floor} {
  set inputs [cell_pins $inst input]
  foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 1000 -endpoint_path_count 20 \
                  -unique_paths_to_endpoint -slack_max [expr {$margin + $::advance_slow + 3 * $::stage_delay_slow}]] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start eq "NULL" || $start eq ""} continue
    set name [[$start getInst] getName]
    if {![dict exists $delayed_cells $name]} continue
    set loss [expr {$::advance_slow + [dict get $delayed_cells $name] * $::stage_delay_slow}]
    if {[get_property $path slack] - $loss < $margin} {
      return 1
    }
  }
  foreach path [find_timing_paths -path_delay min -from [get_pins [$inst getName]/CLK] -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max [expr {$hold_floor + 0.15 + 3 * $::stage_delay_fast}]] {
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end eq "NULL" || $end eq ""} continue
    set name [[$end getInst] getName]
    if {![dict exists $delayed_cells $name]} continue
    set loss [expr {0.15 + [dict get $delayed_cells $name] * $::stage_delay_fast}]
    if {[get_property $path slack] - $loss < $hold_floor} {
      return 1
    }
  }
  return 0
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
