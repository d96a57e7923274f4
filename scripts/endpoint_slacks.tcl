# ============================================================================
# endpoint_slacks.tcl : setup and hold slack of every endpoint to a table
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(IN_SPEF)_slow.spef
read_spef -corner fast $::env(IN_SPEF)_fast.spef
sta::find_requireds

# Setup at the slow corner and hold at the fast one, each endpoint's worst
set table [open $::env(OUT_TABLE) w]
foreach {check corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 2.0] {
    puts $table [format "%s\t%s\t%.4f" $check [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
close $table
