# ============================================================================
# slew_target.tcl : transition target of the flow's repairs
# ============================================================================

# The cells' Liberty allows 2.5 ns of transition, so repair left drive-1
# gates on long nets: in run 24 a nand3_1 drove 74 fF into status_value[1]
# at 1.02 ns of slew and 0.89 ns of delay. The flow repairs to 0.8 ns, a
# tenth of the period. Sign-off judges the Liberty's own limits.
set_max_transition 0.8 [current_design]
