# ============================================================================
# slew_target.tcl : transition and load targets of the flow's repairs
# ============================================================================

# The cells' Liberty allows 2.5 ns of transition and up to 0.3 pF or more of
# load, so repair left drive-1 gates and flops on long nets. In run 24 a
# nand3_1 drove 74 fF into status_value[1] at 1.02 ns of slew; on release B
# views, run 27's UPDATE loop began with a bank_data flop driving 204 fF
# (0.75 ns) and passed nand4_1 and nor3_1 gates at 0.57 to 0.60 ns of slew.
# The flow repairs to 0.6 ns, the SRAM inputs' limit, and to 0.1 pF a
# driver. Sign-off judges the Liberty's own limits.
set_max_transition 0.6 [current_design]
set_max_capacitance 0.1 [current_design]
