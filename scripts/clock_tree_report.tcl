# ============================================================================
# clock_tree_report.tcl : clock tree figures, optionally against a reference
# ============================================================================

# ---------------------------------------------------------------- limits
set tolerance       0.02
set checked_corners {slow fast}

# ---------------------------------------------------------------- inputs

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_tree_report: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    error "clock_tree_report: cannot read $path"
  }
  return $path
}

# ---------------------------------------------------------------- reference
# The reference is measured first by a second session of this script, so
# that only one database is ever loaded and only one session runs at a time.
proc measure_reference {} {
  set saved [array get ::env]
  set figures [file rootname [required FIGURES]]_reference.tsv
  set log     [file rootname [required FIGURES]]_reference.log
  set ::env(IN_DB)   [required REF_DB]
  set ::env(FIGURES) $figures
  set ::env(REPORT)  [file rootname $figures].rpt
  foreach corner {slow typ fast} {
    set ::env(SPEF_$corner) [required REF_SPEF_$corner]
    if {[info exists ::env(REF_LIBS_$corner)]} {
      set ::env(LIBS_$corner) $::env(REF_LIBS_$corner)
    }
  }
  foreach name {REF_DB REF_FIGURES REF_SPEF_slow REF_SPEF_typ REF_SPEF_fast} {
    unset -nocomplain ::env($name)
  }
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set status [catch {exec $openroad -no_init -exit [info script] > $log 2>@1} message]
  array unset ::env
  array set ::env $saved
  if {$status} {
    error "clock_tree_report: the reference could not be measured, see $log ($message)"
  }
  return $figures
}

if {[info exists ::env(REF_DB)] && $::env(REF_DB) ne ""} {
  if {[catch {set ::env(REF_FIGURES) [measure_reference]} message]} {
    puts "Error: $message"
    exit 2
  }
}

# ---------------------------------------------------------------- views
proc load_design {} {
  set_thread_count [required THREADS]
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach lib [required LIBS_$corner] {
      read_liberty -corner $corner [readable $lib]
    }
  }
  read_db [readable [required IN_DB]]
  foreach corner {slow typ fast} {
    read_spef -corner $corner [readable [required SPEF_$corner]]
  }
  set ::clock_tree_built 1
  read_sdc [readable [required MODE_SDC]]
  set_propagated_clock [all_clocks]
  sta::find_timing
}

# ---------------------------------------------------------------- arrivals
# The arrival of the clock's rising edge at a pin, per corner, midway between
# the early and the late path. The derates are symmetric, so this is the
# underated insertion delay. Returns {clock {corner ns ...}}.
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  set clock ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} continue
      set clock $name
      set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e9}]
      if {$side eq "min"} {
        if {![dict exists $early $corner] || $time < [dict get $early $corner]} {
          dict set early $corner $time
        }
      } elseif {![dict exists $late $corner] || $time > [dict get $late $corner]} {
        dict set late $corner $time
      }
    }
    $paths finish
  }
  set middle {}
  dict for {corner time} $late {
    if {[dict exists $early $corner]} {
      dict set middle $corner [expr {($time + [dict get $early $corner]) / 2.0}]
    }
  }
  return [list $clock $middle]
}

proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [string trim [$vertex slew_scenes_string $edge $scene max 0 4]])}]
  }
  return [expr {$worst * 1000.0}]
}

proc timing_pin {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "clock_tree_report: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# The routed length of a net in um, summed over its wire paths. Vias,
# patches and pin marks continue a path.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set operation [$decoder next]
    if {$operation == $::odb::dbWireDecoder_END_DECODE} break
    if {$operation == $::odb::dbWireDecoder_POINT || $operation == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    } elseif {$operation in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                 $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------- cell roles
proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::repeater($master)]} {
    set cell [sta::find_liberty_cell $master]
    set ::repeater($master) [expr {$cell ne "" && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return $::repeater($master)
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[is_repeater $inst] || [is_clock_gate $inst]} {
    return 0
  }
  return [get_property [timing_pin $iterm] is_register_clock]
}

# ---------------------------------------------------------------- measurement
proc measure {} {
  set block [ord::get_db_block]
  set corners {slow typ fast}
  set figures {}

  # register clock pins
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_macro $inst] || [is_clock_gate $inst]} continue
    lassign [rising_arrival $pin] clock arrivals
    if {$clock eq ""} continue
    dict set register_pins [get_full_name $pin] [list $clock $arrivals]
  }
  if {![dict size $register_pins]} {
    error "clock_tree_report: no register clock pin has a propagated arrival"
  }

  # insertion delay and skew
  set register_mean [dict create]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $corners {
      set values {}
      dict for {name record} $register_pins {
        lassign $record pin_clock arrivals
        if {$pin_clock eq $clock && [dict exists $arrivals $corner]} {
          lappend values [dict get $arrivals $corner]
        }
      }
      if {![llength $values]} {
        error "clock_tree_report: no register of $clock at the $corner corner"
      }
      set average [mean $values]
      dict set register_mean $clock $corner $average
      lappend figures [list insertion $clock $corner $average]
      lappend figures [list skew $clock $corner \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
      lappend figures [list registers $clock $corner [llength $values]]
    }
  }

  # tree by level
  set levels {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [$clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        error "clock_tree_report: clock $clock_name has no port in the database"
      }
      set nets [list [$bterm getNet]]
      set level 0
      while {[llength $nets]} {
        incr level
        set next {}
        foreach net $nets {
          foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {![is_repeater $inst] && ![is_clock_gate $inst]} continue
            set output [output_iterm $inst]
            set out_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
            # A cell whose output is open is a dummy load of the tree builder.
            if {$out_net eq "NULL"} {
              dict lappend levels [list $clock_name $level [[$inst getMaster] getName] load] {}
              continue
            }
            set row [list $clock_name $level [[$inst getMaster] getName] drive]
            set length [routed_length $out_net]
            set pin [timing_pin $output]
            set slews [lmap corner $corners {pin_slew $pin $corner}]
            set arrivals [lindex [rising_arrival $pin] 1]
            dict lappend levels $row [list [llength [net_loads $out_net]] $length $slews \
              [lmap corner $corners {expr {[dict exists $arrivals $corner] ? [dict get $arrivals $corner] : 0.0}}]]
            lappend next $out_net
          }
        }
        set nets $next
      }
    }
  }

  # macro clock ports
  set leads {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin [timing_pin $iterm]
      lassign [rising_arrival $pin] clock arrivals
      if {$clock eq ""} {
        error "clock_tree_report: [get_full_name $pin] has no clock arrival"
      }
      foreach corner $corners {
        set lead [expr {[dict get $register_mean $clock $corner] - [dict get $arrivals $corner]}]
        lappend figures [list lead [get_full_name $pin] $corner $lead]
        lappend figures [list macro_arrival [get_full_name $pin] $corner [dict get $arrivals $corner]]
      }
    }
  }

  # delayed sinks
  # A chain starts at a delay buffer whose input net no other delay buffer
  # drives. Its sinks are compared with the other registers on that leaf
  # net, or with the leaf net itself where it holds no other register.
  foreach inst [$block getInsts] {
    if {![string match *_clock_delay_buffer* [$inst getName]]} continue
    set leaf [[$inst findITerm A] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [string match *_clock_delay_buffer* [[$driver getInst] getName]]} continue
    set siblings {}
    foreach iterm [net_loads $leaf] {
      if {[is_clock_sink $iterm]} {
        lappend siblings [rising_arrival [timing_pin $iterm]]
      }
    }
    set reference_arrivals [lindex [rising_arrival [timing_pin [$inst findITerm A]]] 1]
    set stages 0
    set net $leaf
    set stage $inst
    while {$stage ne ""} {
      incr stages
      set net [[output_iterm $stage] getNet]
      set stage ""
      foreach iterm [net_loads $net] {
        if {[string match *_clock_delay_buffer* [[$iterm getInst] getName]]} {
          set stage [$iterm getInst]
        }
      }
    }
    foreach iterm [net_loads $net] {
      set pin [timing_pin $iterm]
      set arrivals [lindex [rising_arrival $pin] 1]
      foreach corner $corners {
        if {[llength $siblings]} {
          set base [mean [lmap record $siblings {dict get [lindex $record 1] $corner}]]
        } else {
          set base [dict get $reference_arrivals $corner]
        }
        lappend figures [list delayed [get_full_name $pin] $corner [expr {[dict get $arrivals $corner] - $base}]]
      }
      lappend figures [list delay_stages [get_full_name $pin] - $stages]
      lappend figures [list delay_siblings [get_full_name $pin] - [llength $siblings]]
    }
  }

  # registers above the leaves
  # Release B moved launching registers from their leaf to the net above,
  # where the tree builder had also left a few. Each register that shares
  # its clock net with buffers driving registers is held, against the mean
  # of the registers on the leaves that its net drives.
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || [is_repeater $inst] || [is_clock_gate $inst]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    set below {}
    foreach iterm [net_loads [$clock_iterm getNet]] {
      set buffer [$iterm getInst]
      if {![is_repeater $buffer] || [string match *_clock_delay_buffer* [$buffer getName]]} continue
      if {[string match clock_sink_buffer_* [$buffer getName]]} continue
      set output [output_iterm $buffer]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach load [net_loads [$output getNet]] {
        if {[is_clock_sink $load]} {
          lappend below [lindex [rising_arrival [timing_pin $load]] 1]
        }
      }
    }
    if {![llength $below]} continue
    set pin [timing_pin $clock_iterm]
    set arrivals [lindex [rising_arrival $pin] 1]
    foreach corner $corners {
      set base [mean [lmap arrivals_below $below {dict get $arrivals_below $corner}]]
      lappend figures [list advanced [get_full_name $pin] $corner [expr {[dict get $arrivals $corner] - $base}]]
    }
  }

  return [list $figures $levels]
}

# ---------------------------------------------------------------- report
proc figure_table {figures} {
  set table [dict create]
  foreach figure $figures {
    lassign $figure kind name corner value
    dict set table $kind $name $corner $value
  }
  return $table
}

proc write_report {out figures levels} {
  set table [figure_table $figures]
  puts $out "database $::env(IN_DB)"
  puts $out "mode     $::env(MODE)"
  puts $out ""
  puts $out "Insertion delay and skew at the register clock pins (ns)"
  puts $out [format "%-8s %-6s %9s %9s %10s" clock corner registers mean skew]
  dict for {clock corners} [dict get $table insertion] {
    dict for {corner value} $corners {
      puts $out [format "%-8s %-6s %9d %9.3f %10.3f" $clock $corner \
        [dict get $table registers $clock $corner] $value [dict get $table skew $clock $corner]]
    }
  }

  puts $out ""
  puts $out "Clock tree by level (wire in um, slew in ps at slow/typ/fast, arrival in ns at slow/typ/fast)"
  puts $out [format "%-8s %5s %-16s %6s %8s %8s %8s %20s %20s %20s" \
    clock level cell count fanout max_fan wire slew_mean slew_max arrival_mean]
  foreach row [lsort -command compare_rows [dict keys $levels]] {
    lassign $row clock level cell kind
    set cells [dict get $levels $row]
    if {$kind eq "load"} {
      puts $out [format "%-8s %5d %-16s %6d %8s %8s %8s %20s %20s %20s" $clock $level \
        "[string map {sg13g2_ ""} $cell] load" [llength $cells] - - - - - -]
      continue
    }
    set fanouts [lmap entry $cells {lindex $entry 0}]
    set lengths [lmap entry $cells {lindex $entry 1}]
    set slew_means {}
    set slew_maxima {}
    set arrival_means {}
    foreach index {0 1 2} {
      set slews [lmap entry $cells {lindex $entry 2 $index}]
      set slews [lsearch -all -inline -not -exact $slews ""]
      lappend slew_means  [format %.0f [mean $slews]]
      lappend slew_maxima [format %.0f [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : 0}]]
      set arrivals [lmap entry $cells {lindex $entry 3 $index}]
      set arrivals [lsearch -all -inline -not -exact $arrivals ""]
      lappend arrival_means [format %.3f [mean $arrivals]]
    }
    puts $out [format "%-8s %5d %-16s %6d %8.1f %8d %8.1f %20s %20s %20s" $clock $level \
      [string map {sg13g2_ ""} $cell] [llength $cells] [mean $fanouts] [tcl::mathfunc::max {*}$fanouts] \
      [mean $lengths] [join $slew_means /] [join $slew_maxima /] [join $arrival_means /]]
  }

  puts $out ""
  puts $out "Macro clock ports (ns)"
  puts $out [format "%-42s %-6s %9s %9s" pin corner arrival lead]
  if {[dict exists $table lead]} {
    dict for {pin corners} [dict get $table lead] {
      dict for {corner value} $corners {
        puts $out [format "%-42s %-6s %9.3f %9.3f" $pin $corner \
          [dict get $table macro_arrival $pin $corner] $value]
      }
    }
  }

  puts $out ""
  puts $out "Clock moves of release B (offset in ns at slow/typ/fast)"
  puts $out [format "%-9s %-50s %6s %8s %22s" move pin stages siblings offset]
  foreach kind {delayed advanced} {
    if {![dict exists $table $kind]} continue
    dict for {pin corners} [dict get $table $kind] {
      set offsets [join [lmap corner {slow typ fast} {format %.3f [dict get $corners $corner]}] /]
      set stages   [expr {$kind eq "delayed" ? [dict get $table delay_stages $pin -] : -1}]
      set siblings [expr {$kind eq "delayed" ? [dict get $table delay_siblings $pin -] : 0}]
      puts $out [format "%-9s %-50s %6s %8s %22s" $kind $pin \
        [expr {$stages < 0 ? "" : $stages}] [expr {$kind eq "delayed" ? $siblings : ""}] $offsets]
    }
  }
}

proc compare_rows {a b} {
  foreach index {0 1 3 2} {
    set left  [lindex $a $index]
    set right [lindex $b $index]
    if {$index == 1} {
      if {$left != $right} { return [expr {$left < $right ? -1 : 1}] }
    } elseif {$left ne $right} {
      return [string compare $left $right]
    }
  }
  return 0
}

# ---------------------------------------------------------------- comparison
# Mean insertion delays, macro leads and move offsets are held to the
# reference at the slow and fast corners. A move or port that one side
# lacks fails too, since its relation is then gone or new.
proc compare {out figures reference_file} {
  set before [dict create]
  set stream [open [readable $reference_file]]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      close $stream
      error "clock_tree_report: unparsed line in $reference_file: $line"
    }
    lassign $fields kind name corner value
    dict set before $kind $name $corner $value
  }
  close $stream
  set after [figure_table $figures]

  puts $out ""
  puts $out "Against the reference $reference_file (ns)"
  puts $out [format "%-10s %-50s %-6s %9s %9s %9s %s" figure name corner before after change verdict]
  set failures 0
  foreach kind {insertion skew lead delayed advanced} {
    set names {}
    foreach side [list $before $after] {
      if {[dict exists $side $kind]} {
        lappend names {*}[dict keys [dict get $side $kind]]
      }
    }
    foreach name [lsort -unique $names] {
      foreach corner {slow typ fast} {
        set held [expr {$kind ne "skew" && $corner in $::checked_corners}]
        set has_before [dict exists $before $kind $name $corner]
        set has_after  [dict exists $after $kind $name $corner]
        if {!$has_before || !$has_after} {
          set verdict [expr {$held ? "FAIL" : "-"}]
          if {$held} { incr failures }
          puts $out [format "%-10s %-50s %-6s %9s %9s %9s %s" $kind $name $corner \
            [expr {$has_before ? [format %.3f [dict get $before $kind $name $corner]] : "none"}] \
            [expr {$has_after ? [format %.3f [dict get $after $kind $name $corner]] : "none"}] "" $verdict]
          continue
        }
        set old [dict get $before $kind $name $corner]
        set new [dict get $after $kind $name $corner]
        set change [expr {$new - $old}]
        set verdict "-"
        if {$held} {
          set verdict [expr {abs($change) > $::tolerance ? "FAIL" : "ok"}]
          if {$verdict eq "FAIL"} { incr failures }
        }
        puts $out [format "%-10s %-50s %-6s %9.3f %9.3f %+9.3f %s" $kind $name $corner $old $new $change $verdict]
      }
    }
  }
  puts $out [format "%d figures more than %.2f ns from the reference at the slow or fast corner" \
    $failures $::tolerance]
  return $failures
}

# ---------------------------------------------------------------- main
# A report that cannot be made exits with status 2, so that a test can tell
# a crash from a moved figure, which exits with 1.
if {[catch {
  load_design
  lassign [measure] figures levels

  set stream [open [required FIGURES] w]
  puts $stream "# clock_tree_report.tcl figures of $::env(IN_DB), mode $::env(MODE)"
  foreach figure $figures {
    puts $stream [join $figure "\t"]
  }
  close $stream

  set out [open [required REPORT] w]
  write_report $out $figures $levels
  set failures 0
  if {[info exists ::env(REF_FIGURES)] && $::env(REF_FIGURES) ne ""} {
    set failures [compare $out $figures $::env(REF_FIGURES)]
  }
  close $out
} message]} {
  puts "Error: $message"
  exit 2
}

set stream [open $::env(REPORT)]
puts [read $stream]
close $stream
if {$failures} {
  puts "clock_tree_report: FAIL, $failures figures moved"
  exit 1
}
puts "clock_tree_report: figures written to $::env(FIGURES)"
