# ============================================================================
# eco_steps.tcl : repair and legalization steps of the ECO rounds
# ============================================================================

# The margins cover the change from the changed nets' estimates to the
# extraction of their new routes. In run 26 a round that repaired setup to
# zero read -0.033 ns once extracted, and hold moved by up to 0.018 ns.
# Removing a buffer that repair_design added in the same session stops the
# incremental global router (GRT-0013), so buffers stay.
proc repair_routed {} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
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

# ---------------------------------------------------------------- changed nets
# Each cell's master, place and connections, so that every net of a cell
# that a repair adds, removes, resizes, moves or reconnects is found.
proc cell_signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] [cell_signature $inst]
  }
  return $signatures
}

proc changed_nets {before} {
  set touched [dict create]
  set after [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set signature [cell_signature $inst]
    dict set after $name 1
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} continue
    foreach {pin net} [lindex $signature 2] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 2] {
        dict set touched $net 1
      }
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $signature 2] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

# ---------------------------------------------------------------- wires the router cannot read
# The detailed router's reader ends a path at a turn only when the point
# after the turn is a plain one. Where that point carries a wire extension,
# as at a pin's end, it joins the points on either side of the turn into one
# diagonal segment and stops with DRT-1010. Such wires are routed afresh.
proc unreadable_wires {} {
  set names {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set points {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op <= $odb::dbWireDecoder_VWIRE} {
        set points {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$op == $odb::dbWireDecoder_POINT_EXT && [llength $points] >= 2} {
          lassign [lindex $points end-1] x0 y0
          lassign [lindex $points end] x1 y1
          if {($x0 == $x1) != ($x1 == [lindex $point 0])} {
            lappend names [$net getName]
            break
          }
        }
        lappend points $point
      }
    }
  }
  return $names
}

# Wires of the changed nets, and the ones the router cannot read back, are
# destroyed so that the next detailed route lays them afresh.
proc destroy_wires {stage changed} {
  set block [ord::get_db_block]
  set unreadable [unreadable_wires]
  set destroyed 0
  foreach name [lsort -unique [concat $changed $unreadable]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "$stage: [llength $changed] changed nets, [llength $unreadable] unreadable wires,\
    $destroyed nets routed afresh"
}

# ---------------------------------------------------------------- routes of the latest diodes
# The global routes saved with the database miss the pins of diodes that the
# last antenna round added, and a global-route estimate stopped on such a
# net (RSZ-0074 in run 26). Each diode's pin is connected again, so that the
# incremental global route lays its net again with the diode. Laying every
# net again instead stopped the next repair in the global router (GRT-0183,
# a heap underflow on a two-pin net, in run 27's release B ECO).
proc refresh_diode_routes {label} {
  global_route -start_incremental
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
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

# ---------------------------------------------------------------- diodes at the SRAM pins
# check_antennas leaves out the wire and gates inside an SRAM, whose own
# ratio at an input reaches 82 against the limit of 200 (the LEFs'
# ANTENNAMAXAREACAR, A_ADDR[7] of the two-port macros). Every SRAM input that
# logic drives therefore keeps a diode within 40 um of its pin, and every
# gate that an SRAM output drives keeps one within 40 um of its input. A
# repair that moves such a pin to a new net gives that net its own diode. A
# tied input has its tie cell beside the pin.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc diode_beside {iterm net reach} {
  lassign [pin_center $iterm] pin_x pin_y
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      return 1
    }
    if {[$master getName] ne "sg13g2_antennanp"} continue
    lassign [[$other getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      return 1
    }
  }
  return 0
}

# Each SRAM input on a net, and each gate input that an SRAM output drives.
proc sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc protect_sram_pins {label} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu 40]
  set pins [sram_pins]
  set added 0
  set index 0
  foreach iterm $pins {
    set net [$iterm getNet]
    if {[diode_beside $iterm $net $reach]} continue
    while {[$block findInst ${label}_sram_diode_$index] ne "NULL"} {
      incr index
    }
    set cell [odb::dbInst_create $block $diode ${label}_sram_diode_$index]
    if {$cell eq "NULL"} {
      error "$label: diode ${label}_sram_diode_$index was not created"
    }
    $cell setLocation {*}[pin_center $iterm]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr added
  }
  global_connect
  puts "$label: [llength $pins] SRAM pins and their loads, $added diodes added"
  return $added
}

# Pins left without a diode within reach once legalization moved them.
proc report_sram_diodes {label} {
  set reach [ord::microns_to_dbu 40]
  set pins [sram_pins]
  set bare 0
  foreach iterm $pins {
    if {![diode_beside $iterm [$iterm getNet] $reach]} {
      incr bare
    }
  }
  puts "$label: $bare of [llength $pins] SRAM pins and their loads without a diode or tie cell within 40 um"
}
