# ============================================================================
# power_plan.tcl : clock leaves, dummy loads and signal cells of the power ECO
# ============================================================================

# Sourced by power_resize.tcl once the extraction and constraints are read.
# The resize stage's budget, acceptance margins and views are set there.

# ---------------------------------------------------------------- clock leaves, measured one by one
# Each leaf's cost is the delay that buf_4 adds over buf_8 at its registers,
# measured with every leaf at buf_8 and then at buf_4, as a share of the clk
# mean. Run 37 found the saving of a buf_4 leaf nearly independent of its
# load (4.6 uW) and its cost growing with its registers, so the cheapest
# leaves are taken first. A leaf below a clock gate saves only while its
# gate is open, which on the workload is seldom (run 38), so gated leaves
# take buf_8 and leave the budget to the others.
set levels [clock_cells]
lassign [clock_leaves $levels] leaves held
set all_leaves [concat $leaves $held]
set pins [clk_register_pins]
set count [llength $pins]
puts [format "power_resize: %d free and %d held clk leaves, %d clk registers" \
  [llength $leaves] [llength $held] $count]
if {[llength $leaves] == 0 || $count == 0} {
  error "power_resize: no clk leaves or registers found"
}

# Macro clock pins, whose lead over the register mean must keep its place.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# A held register's offset is its arrival less the mean of the registers
# below the leaves on its net, as the clock tree check measures it.
set groups [dict create]
foreach leaf $held {
  dict lappend groups [[held_register $leaf] getName] $leaf
}
proc held_offsets {groups} {
  sta::find_timing
  set offsets [dict create]
  dict for {register group} $groups {
    set below {}
    foreach leaf $group {
      foreach entry [leaf_registers $leaf] {
        lappend below [lindex $entry 1]
      }
    }
    set own [clock_arrival [sta::find_pin $register/CLK]]
    set mean [arrivals $below]
    foreach corner {slow fast} {
      dict set offsets $register $corner [expr {[dict get $own $corner] - [mean_arrival $mean $corner]}]
    }
  }
  return $offsets
}

# The clock figures of the present sizes against the reference: the mean
# shift and the largest lead change at each corner.
proc clock_shift {pins macro_pins reference macro_reference} {
  set measured [arrivals $pins]
  set macros [arrivals $macro_pins]
  set shift [dict create]
  foreach corner {slow fast} {
    set move [expr {[mean_arrival $measured $corner] - [mean_arrival $reference $corner]}]
    set lead 0.0
    foreach pin $macro_pins {
      set change [expr {$move - ([dict get $macros $pin $corner] - [dict get $macro_reference $pin $corner])}]
      set lead [expr {max($lead, abs($change))}]
    }
    dict set shift $corner $move
    dict set shift lead_$corner $lead
  }
  return $shift
}

set reference [arrivals $pins]
set macro_reference [arrivals $macro_pins]
set offset_reference [held_offsets $groups]
set mean_slow [mean_arrival $reference slow]
set mean_fast [mean_arrival $reference fast]
puts [format "power_resize: clk mean %.4f ns slow, %.4f ns fast, %d macro clock pins, %d held registers" \
  $mean_slow $mean_fast [llength $macro_pins] [dict size $groups]]

set original [dict create]
foreach leaf $all_leaves {
  dict set original [$leaf getName] [[$leaf getMaster] getName]
}

proc size_leaves {leaves master} {
  foreach leaf $leaves {
    $leaf swapMaster [$::database findMaster $master]
  }
}

proc leaf_setups {leaves} {
  set setups [dict create]
  foreach leaf $leaves {
    set worst 1e30
    foreach entry [leaf_registers $leaf] {
      set worst [expr {min($worst, [register_setup [lindex $entry 0]])}]
    }
    dict set setups [$leaf getName] $worst
  }
  return $setups
}

size_leaves $all_leaves sg13g2_buf_8
set at8 [arrivals $pins]
set setup8 [leaf_setups $all_leaves]
size_leaves $leaves sg13g2_buf_4
set at4 [arrivals $pins]
set setup4 [leaf_setups $leaves]

set shift_slow [expr {[mean_arrival $at8 slow] - $mean_slow}]
set shift_fast [expr {[mean_arrival $at8 fast] - $mean_fast}]
puts [format "power_resize: every leaf at buf_8 moves the mean %+.4f ns slow, %+.4f ns fast" $shift_slow $shift_fast]
puts [format "power_resize: free leaves at buf_4 move it %+.4f ns slow, %+.4f ns fast" \
  [expr {[mean_arrival $at4 slow] - $mean_slow}] [expr {[mean_arrival $at4 fast] - $mean_fast}]]

set costs {}
set gated 0
foreach leaf $leaves {
  if {[is_gated $leaf]} {
    incr gated
    continue
  }
  set slow 0.0
  set fast 0.0
  foreach entry [leaf_registers $leaf] {
    set pin [lindex $entry 1]
    set slow [expr {$slow + [dict get $at4 $pin slow] - [dict get $at8 $pin slow]}]
    set fast [expr {$fast + [dict get $at4 $pin fast] - [dict get $at8 $pin fast]}]
  }
  lappend costs [list $leaf [expr {$slow / $count}] [expr {$fast / $count}]]
}
puts "power_resize: $gated gated leaves kept from buf_4"

# A leaf goes to buf_4 while the predicted mean keeps the budget and its
# registers keep the repair margin at buf_4; to buf_8 where they keep the
# acceptance margin at buf_8; else it stays.
set sizes [dict create]
foreach leaf $all_leaves {
  set name [$leaf getName]
  dict set sizes $name [expr {[dict get $setup8 $name] >= $::accept_setup ? "sg13g2_buf_8" : [dict get $original $name]}]
}
set chosen {}
foreach entry [lsort -real -index 1 $costs] {
  lassign $entry leaf slow fast
  set name [$leaf getName]
  if {[dict get $setup4 $name] >= $::repair_setup_margin && $shift_slow + $slow <= $mean_budget \
      && $shift_fast + $fast <= $mean_budget} {
    set shift_slow [expr {$shift_slow + $slow}]
    set shift_fast [expr {$shift_fast + $fast}]
    dict set sizes $name sg13g2_buf_4
    lappend chosen $leaf
  }
}
foreach leaf $all_leaves {
  $leaf swapMaster [$database findMaster [dict get $sizes [$leaf getName]]]
}
puts [format "power_resize: %d leaves chosen for buf_4, predicted mean %+.4f ns slow, %+.4f ns fast" \
  [llength $chosen] $shift_slow $shift_fast]

# A held register whose offset moves by more than half the tolerance gets
# its leaves back.
set offsets [held_offsets $groups]
set restored 0
dict for {register group} $groups {
  foreach corner {slow fast} {
    set move [expr {[dict get $offsets $register $corner] - [dict get $offset_reference $register $corner]}]
    if {abs($move) > 0.01} {
      foreach leaf $group {
        $leaf swapMaster [$database findMaster [dict get $original [$leaf getName]]]
      }
      incr restored
      puts [format "power_resize: leaves of %s restored, its offset moved %+.4f ns at %s" $register $move $corner]
      break
    }
  }
}
puts "power_resize: [expr {[dict size $groups] - $restored}] of [dict size $groups] held registers keep buf_8 leaves"

# The prediction adds costs measured with every other leaf at one size; the
# timer's figures of the mixed tree decide, and the dearest buf_4 leaves go
# back to buf_8 until the mean and every macro lead keep the budget.
while {1} {
  set shift [clock_shift $pins $macro_pins $reference $macro_reference]
  puts [format "power_resize: %d buf_4 leaves, mean %+.4f ns slow, %+.4f ns fast, leads within %.4f/%.4f ns" \
    [llength $chosen] [dict get $shift slow] [dict get $shift fast] [dict get $shift lead_slow] [dict get $shift lead_fast]]
  set within 1
  foreach key {slow fast lead_slow lead_fast} {
    if {abs([dict get $shift $key]) > $mean_budget} {
      set within 0
    }
  }
  if {$within || [llength $chosen] == 0} break
  foreach leaf [lrange $chosen end-9 end] {
    $leaf swapMaster [$database findMaster sg13g2_buf_8]
  }
  set chosen [lrange $chosen 0 end-10]
}

# Register clock-pin slew, checked at the typical and slow corners for
# every register of a resized leaf: a leaf over either cap goes one size up.
sta::find_timing
foreach leaf $all_leaves {
  set master [[$leaf getMaster] getName]
  if {$master eq [dict get $original [$leaf getName]]} continue
  foreach entry [leaf_registers $leaf] {
    set pin [lindex $entry 1]
    if {[corner_slew $pin typ] > $clock_slew_typ || [corner_slew $pin slow] > $clock_slew_slow} {
      set back [expr {$master eq "sg13g2_buf_4" ? "sg13g2_buf_8" : [dict get $original [$leaf getName]]}]
      $leaf swapMaster [$database findMaster $back]
      puts "power_resize: [$leaf getName] from $master to $back for its clock-pin slew"
      break
    }
  }
}

set stream [open $::env(POWER_LEAVES) w]
puts $stream "# leaf\tmaster before\tmaster after (power_resize.tcl)"
set tally [dict create]
foreach leaf $all_leaves {
  set master [[$leaf getMaster] getName]
  dict incr tally $master
  if {$master ne [dict get $original [$leaf getName]]} {
    puts $stream "[$leaf getName]\t[dict get $original [$leaf getName]]\t$master"
  }
}
close $stream
puts "power_resize: leaves by size $tally"

# ---------------------------------------------------------------- dummy loads
# The clock tree stage hung buffers without loads on its nets to balance
# them. They take power and slow their nets (run 37: 1.8 mW, 0.005 ns of the
# mean), and are removed.
set dummies 0
dict for {name level} $levels {
  set inst [$block findInst $name]
  if {[is_dummy $inst]} {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
puts "power_resize: $dummies dummy loads removed"

# ---------------------------------------------------------------- signal cells
# Buffers, inverters and two-drive flops one size down, largest power first
# (by the timer's vectorless estimate at the typical corner, which orders
# them; sign-off's workload decides the figure). A resize stays where the
# cell keeps the repair margin of setup through it. Buffers at a macro pin
# or a port, hold buffers, and cells of the clock network stay (finding P5).
set smaller {
  sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2
  sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_2 sg13g2_sdfrbpq_2 sg13g2_sdfrbpq_1
}
proc protected {inst} {
  if {[string match hold* [$inst getName]] || [string match *macro_input_buffer* [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set typ_scene [sta::find_scene typ]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $smaller $master] || [dict exists $levels [$inst getName]] || [protected $inst]} continue
  set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $typ_scene] 3]
  lappend candidates [list $inst $power]
}
puts "power_resize: [llength $candidates] signal cells to try"

proc cell_setup {inst} {
  if {[is_register $inst]} {
    return [register_setup $inst]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    }
  }
  return INF
}

set downsized [dict create]
foreach entry [lsort -real -decreasing -index 1 $candidates] {
  set inst [lindex $entry 0]
  set master [[$inst getMaster] getName]
  $inst swapMaster [$database findMaster [dict get $smaller $master]]
  set setup [cell_setup $inst]
  if {$setup eq "INF" || $setup >= $::repair_setup_margin + 0.02} {
    dict incr downsized $master
  } else {
    $inst swapMaster [$database findMaster $master]
  }
}
puts "power_resize: signal cells downsized, by master before: $downsized"
