# ============================================================================
# eco_margins.tcl : margins and exit rule of the ECO repair rounds
# ============================================================================

# An ECO ends on the extraction after a round's reroute, once setup at the
# slow corner and hold at the fast one both keep the exit margin and no
# slew or capacitance limit is missed. The margin covers the movement
# between two extractions of nearly the same layout: in run 33 the interval
# ECO's reroute moved setup at UPDATE loop endpoints that it did not touch
# by up to 0.03 ns. Repair aims 0.04 ns above the exit margin, since run
# 34a's first round repaired to 0.08 ns on estimates and read 0.029 ns on
# the extraction of its new routes.
set ::exit_setup_margin   0.04
set ::exit_hold_margin    0.04
set ::repair_setup_margin 0.08
set ::repair_hold_margin  0.07

# The timer's running worst slack can hold a stale required time after
# cells are inserted (-3.157 ns after the first clock delays of run 33,
# against -0.207 ns after a full pass), so every reading starts with a full
# pass of required times.
proc margin_reading {} {
  sta::find_requireds
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set deficit [expr {max($::exit_setup_margin - $setup, $::exit_hold_margin - $hold, 0.0)}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set met [expr {$deficit == 0.0 && $slew == 0 && $capacitance == 0}]
  return [dict create setup $setup hold $hold slew $slew capacitance $capacitance deficit $deficit met $met]
}

# One line per reading, which the rounds' driver reads.
proc write_status {round label reading} {
  set line [format "%s setup %.4f hold %.4f slew %d capacitance %d deficit %.4f met %d" $label \
    [dict get $reading setup] [dict get $reading hold] [dict get $reading slew] \
    [dict get $reading capacitance] [dict get $reading deficit] [dict get $reading met]]
  puts "$round: $line"
  set status [open $::report_dir/${round}.status a]
  puts $status $line
  close $status
}

proc repair_to_margins {} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::repair_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::repair_hold_margin -verbose
}
