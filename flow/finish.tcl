# ============================================================================
# finish.tcl : fill and final database
# ============================================================================

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- fill
# Plain fill cells only. The kit's decap cells break Metal1 spacing to the
# routed wires.
read_db $::env(IN_DB)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- final database
write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog -remove_cells $fill_cells $::env(OUT_NETLIST)
report_design_area
