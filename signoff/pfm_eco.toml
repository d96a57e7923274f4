# ============================================================================
# pfm_eco.toml : sign-off of the release B ECO of the frozen design
# ============================================================================

# The ECO's own targets, which no sign-off figure counts, are checked by
# scripts that make signoff runs on the same build:
#   scripts/eco_changes.py     at most 15% of the frozen instances changed
#   scripts/withdrawn_cells.py no withdrawn cell in the ECO netlist
#   scripts/frozen_geometry.py macro origins and orientations, pin shapes
include = ["signoff/pfm_eco.limits.toml", "signoff/pfm_common.toml"]
design  = "design.json"
patience = 4

# make's build folder; another build is judged with -D build=FOLDER
[vars]
build = "build/pfm"

[files]
synth = "$build/synth.v"
odb   = "$build/eco/final.odb"
gds   = "$build/eco/final.gds"

# ---------------------------------------------------------------- frozen design
[frozen]
start  = "$build/final.odb"
keep   = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO resizes, buffers and moves cells of the frozen design for release B, and keeps its ports, pins, outline and logic"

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
