# ============================================================================
# power_extract.tcl : the pfm_interval database extracted at three corners
# ============================================================================

# The interval ECO's rounds extract the slow and fast corners only, and the
# power ECO reads the typical one too. This session only reads the database.
source $::env(FLOW_DIR)/power_steps.tcl
source $::env(FLOW_DIR)/extract.tcl

extract_three $::env(OUT_SPEF)
read_constraints
report_slack power_extract start
puts "power_extract: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
