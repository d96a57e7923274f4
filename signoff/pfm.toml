# ============================================================================
# pfm.toml : sign-off of the frozen design on the installed kit
# ============================================================================

include = ["signoff/pfm.limits.toml", "signoff/pfm_common.toml"]
design  = "design.json"
patience = 4

# make's build folder; another build is judged with -D build=FOLDER
[vars]
build = "build/pfm"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- corners
# Sign-off reads the kit's own cell Liberty, the revision that the flow
# repairs and closes on, not an older copy.
[[corner]]
name = "slow_1p08V_125C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
