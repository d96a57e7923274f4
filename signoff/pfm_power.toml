# ============================================================================
# pfm_power.toml : sign-off of the power recovery ECO on release B
# ============================================================================

# The ECO's own targets, which no sign-off figure counts, are checked by
# scripts on the same build:
#   scripts/eco_changes.py         at most 15% of the pfm_interval instances changed
#   scripts/withdrawn_cells.py     no withdrawn cell in the ECO netlist
#   scripts/frozen_geometry.py     die and core outline, macro origins and orientations, pin shapes
#   scripts/check_floorplan.py     floorplan and scan chains on the ECO database
#   scripts/clock_gates.py         clock gates on the ECO database
#   scripts/clock_tree_report.tcl  insertion delays, macro leads and release B's clock moves
#                                  within 0.02 ns of pfm_interval at the slow and fast corners
#   make scan_shift                shift through every chain, by the ECO's own chain report
#   make four_state                no unknown output after reset on the ECO netlist
include = ["signoff/pfm_power.limits.toml", "signoff/pfm_common.toml"]
design  = "$build/interval/source/design.json"
patience = 4

# make's build folder; another build is judged with -D build=FOLDER
[vars]
build = "build/pfm"

# The logic is revision 1.1's, so the patched copy's synthesis is the
# reference for equivalence.
[files]
synth = "$build/interval/synth.v"
odb   = "$build/power/final.odb"
gds   = "$build/power/final.gds"

# ---------------------------------------------------------------- interval ECO
[frozen]
start  = "$build/interval/final.odb"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the power ECO resizes and removes buffers of the pfm_interval database and routes only the changed nets again, so its placement changes while its logic, ports, pins, pin order and outline stay"

# ---------------------------------------------------------------- corners
# Release B's cell Liberty and extraction rules, written into the build
# folder by scripts/release_b.py, with the corner names that the power goal
# of the locked limits uses.
[[corner]]
name = "slow_1p08V_125C"
lib  = "$build/release_b/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "$build/release_b/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$build/release_b/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "$build/release_b/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$build/release_b/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "$build/release_b/IHP_rcx_patterns.rules"
