# ============================================================================
# extract.tcl : extraction with sign-off's corner scaling
# ============================================================================

# The kit's pattern rules are nominal, and sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one, so repair does too.
proc extract_corners {label} {
  extract_parasitics -ext_model_file $::env(RCX)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(SCRATCH_DIR)/${label}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::env(SCRATCH_DIR)/${label}_fast.spef
  read_spef -corner slow $::env(SCRATCH_DIR)/${label}_slow.spef
  read_spef -corner fast $::env(SCRATCH_DIR)/${label}_fast.spef
}

proc report_slack {stage label} {
  puts "$stage: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::report_dir/${stage}_${label}_electrical.rpt
}

# Extraction drops the router's patches, so the database is written first.
# Run 20 wrote it after extraction and lost them: 9,467 minimum-area markers.
proc write_and_extract {stage label} {
  write_db $::env(OUT_DB)
  define_process_corner -ext_model_index 0 $::env(RCX)
  extract_corners $label
  report_slack $stage after
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $::report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 \
    > $::report_dir/${stage}_hold.rpt
}
