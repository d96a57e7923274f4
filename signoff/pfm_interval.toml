# ============================================================================
# pfm_interval.toml : sign-off of the interval interrupt ECO on release B
# ============================================================================

# The ECO's own targets, which no sign-off figure counts, are checked by
# scripts that make signoff_interval runs on the same build:
#   scripts/eco_changes.py     at most 15% of the pfm_eco instances changed
#   scripts/withdrawn_cells.py no withdrawn cell in the ECO netlist
#   scripts/frozen_geometry.py die and core outline, macro origins and orientations, pin shapes
#   scripts/check_floorplan.py floorplan and scan chains on the ECO database
#   scripts/clock_gates.py     clock gates on the ECO database
#   make scan_shift            shift through every chain, by the ECO's own chain report
#   make four_state            no unknown output after reset on the ECO netlist
include = ["signoff/pfm_interval.limits.toml", "signoff/pfm_common.toml"]
design  = "$build/interval/source/design.json"
patience = 4

# make's build folder; another build is judged with -D build=FOLDER
[vars]
build = "build/pfm"

# The patched copy's synthesis is the reference for equivalence.
[files]
synth = "$build/interval/synth.v"
odb   = "$build/interval/final.odb"
gds   = "$build/interval/final.gds"

# ---------------------------------------------------------------- release B ECO
[frozen]
start  = "$build/eco/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the functional ECO adds two flops and their logic to the release B database, places them beside their drivers and loads and routes only the changed nets again, so its logic and placement change while its ports, pins, pin order and outline stay"

# ---------------------------------------------------------------- corners
# Release B's cell Liberty and extraction rules, written into the build
# folder by scripts/release_b.py. The rules keep the kit's file name, so that
# sign-off scales them by 1.12 at the slow corner and 0.88 at the fast one.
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
