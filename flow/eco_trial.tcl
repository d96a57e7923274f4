# ============================================================================
# eco_trial.tcl : timing of a routed database on another kit's views
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- views
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(IN_DB)

# ---------------------------------------------------------------- extraction
# The rules are nominal, and each corner takes sign-off's scaling of them.
define_process_corner -ext_model_index 0 $::env(RCX)
extract_parasitics -ext_model_file $::env(RCX)
set scale 1.0
foreach {corner factor} {slow 1.12 typ 1.00 fast 0.88} {
  adjust_rc -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
  set scale $factor
  write_spef $::env(SCRATCH_DIR)/trial_$corner.spef
}
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SCRATCH_DIR)/trial_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- slack by corner
# Endpoints are sorted into the plan's path classes by name.
proc path_class {endpoint} {
  foreach {pattern class} {
    u_hunt_bank*     hunt_sram_input
    u_context_bank*  context_sram_input
    u_counters.u_counter_set* counter_sram_input
    u_hunt.*         update_loop
    u_context.*      update_loop
    pointer_*        update_loop
    u_counters.*     counter_path
    status_*         status_path
    port_*           register_read
    *scan_out*       scan_port
  } {
    if {[string match $pattern $endpoint]} {
      return $class
    }
  }
  return other
}

proc slack_summary {out corner delay} {
  # Each search frees the paths of the one before.
  set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    error "eco_trial: no $delay path at the $corner corner"
  }
  set wns [get_property [lindex $worst 0] slack]
  foreach path $worst {
    set wns [expr {min($wns, [get_property $path slack])}]
  }
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  set classes [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set tns [expr {$tns + $slack}]
    set class [path_class [get_full_name [get_property $path endpoint]]]
    dict incr classes $class
    if {![dict exists $classes worst_$class] || $slack < [dict get $classes worst_$class]} {
      dict set classes worst_$class $slack
      dict set classes endpoint_$class [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out [format "%-5s %-5s WNS %8.3f ns  TNS %9.3f ns  %5d failing endpoints" \
    $corner $delay $wns $tns [llength $paths]]
  dict for {key value} $classes {
    if {[string match worst_* $key] || [string match endpoint_* $key]} continue
    puts $out [format "        %-20s %5d endpoints, worst %8.3f ns at %s" $key $value \
      [dict get $classes worst_$key] [dict get $classes endpoint_$key]]
  }
}

set out [open $::env(REPORT) w]
puts $out "mode $::env(MODE), database $::env(IN_DB)"
puts $out "rules $::env(RCX)"
foreach corner {slow typ fast} {
  slack_summary $out $corner max
  slack_summary $out $corner min
}

# ---------------------------------------------------------------- electrical rules
foreach corner {slow typ fast} {
  set file [file rootname $::env(REPORT)]_${corner}_electrical.rpt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $file
  set stream [open $file]
  set misses [regexp -all -line {\(VIOLATED\)} [read $stream]]
  close $stream
  puts $out [format "%-5s electrical misses %d (%s)" $corner $misses [file tail $file]]
}

# ---------------------------------------------------------------- SRAM output loads
# The outputs' limit is 64 fF, which the resizer does not repair.
set scene [sta::find_scene slow]
set near 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set load [expr {[[$pin net] capacitance $scene max] * 1e15}]
    if {$load > 58.0} {
      puts $out [format "slow  SRAM output %-40s %6.1f fF" [get_full_name $pin] $load]
      incr near
    }
  }
}
puts $out "slow  SRAM outputs over 58 fF: $near"

# ---------------------------------------------------------------- worst paths
close $out
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  -fields {capacitance slew fanout} > [file rootname $::env(REPORT)]_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > [file rootname $::env(REPORT)]_hold.rpt
