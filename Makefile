# ============================================================================
# Makefile : Tulcea-PFM implementation flow and checks
# ============================================================================

DESIGN      := pfm
TOP         := pfm_top
BUILD       := build/$(DESIGN)
SCRATCH     := $(BUILD)/scratch
THREADS     := 7

PYTHON      ?= python3
OPENROAD    ?= openroad
YOSYS       ?= yosys
SIGNOFF     ?= signoff

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS      := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LIBS  := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LEFS  := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)

# RTL in the order that design.json lists it, else the package first
RTL_FILES   ?= $(shell if [ -f design.json ]; then \
                 $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
               else ls rtl/pfm_pkg.sv; ls rtl/*.sv | grep -v pfm_pkg.sv; fi)
SDC         ?= constraints/func.sdc

# The installed kit's wire and via values; a kit release gives its own copy.
LAYER_RC    ?= flow/layer_rc.tcl

export TOP CELL_LIB MACRO_LIBS MACRO_LEFS KIT THREADS SDC LAYER_RC
export FLOW_DIR  := flow
export BUILD_DIR := $(BUILD)
export PERIOD_PS := 8510
# Global-routing cell size (15 tracks of 0.48 um), which the macro placement
# follows; the global route stage checks the router's grid against it.
export GCELL_UM  := 7.2

# ---------------------------------------------------------------- stages
# A tool's output goes to its log, and its tail is shown when it fails.
run = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# Each stage depends on a checksum file of its inputs, which is rewritten
# only when their content changes, so a touched but unchanged file or a
# stage that rebuilt the same database does not start the stages after it.

SYNTH_V     := $(BUILD)/synth.v
FLOORPLAN   := $(BUILD)/floorplan.odb
MACRO_DB    := $(BUILD)/macros.odb
PINS_DB     := $(BUILD)/pins.odb
SCAN_DB     := $(BUILD)/scan.odb
PDN_DB      := $(BUILD)/pdn.odb
GLOBAL_DB   := $(BUILD)/global_place.odb
DETAIL_DB   := $(BUILD)/detail_place.odb
PLACED_RPT  := $(BUILD)/reports/placed_timing.rpt

all: place

.SECONDEXPANSION:

.PHONY: all synth floorplan macros pins scan pdn global_place detail_place place \
        ci signoff check_floorplan image layout_image congestion_map clean FORCE

synth:        $(SYNTH_V)
floorplan:    $(FLOORPLAN)
macros:       $(MACRO_DB)
pins:         $(PINS_DB)
scan:         $(SCAN_DB)
pdn:          $(PDN_DB)
global_place: $(GLOBAL_DB)
detail_place: $(DETAIL_DB)
place:        $(PLACED_RPT)

$(BUILD)/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(SCRATCH)
	@sha256sum $(INPUTS_$*) /dev/null | cmp -s - $@ || sha256sum $(INPUTS_$*) /dev/null > $@

INPUTS_synth        = $(RTL_FILES) $(wildcard design.json) flow/synth.tcl flow/abc.script
INPUTS_floorplan    = $(SYNTH_V) flow/common.tcl $(LAYER_RC) flow/floorplan.tcl
INPUTS_macros       = $(FLOORPLAN) flow/macros.py
INPUTS_pins         = $(MACRO_DB) flow/pins.py
INPUTS_scan         = $(PINS_DB) flow/scan_replace.py
INPUTS_pdn          = $(SCAN_DB) flow/common.tcl $(LAYER_RC) flow/pdn.tcl
INPUTS_global_place = $(PDN_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/global_place.tcl flow/scan_stitch.py
INPUTS_detail_place = $(GLOBAL_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/detail_place.tcl
INPUTS_report       = $(DETAIL_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/route_layers.tcl flow/report_timing.tcl

$(SYNTH_V): $(BUILD)/synth.sha
	RTL_FILES="$(RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_REPORT=$(BUILD)/reports/synth_cells.rpt \
	  $(call run,$(YOSYS) -c flow/synth.tcl,$(BUILD)/logs/synth.log)

$(FLOORPLAN): $(BUILD)/floorplan.sha
	IN_NETLIST=$(SYNTH_V) OUT_DB=$@ \
	  $(call run,$(OPENROAD) -no_init -exit flow/floorplan.tcl,$(BUILD)/logs/floorplan.log)

$(MACRO_DB): $(BUILD)/macros.sha
	IN_DB=$(FLOORPLAN) OUT_DB=$@ \
	  $(call run,$(OPENROAD) -python -exit flow/macros.py,$(BUILD)/logs/macros.log)

$(PINS_DB): $(BUILD)/pins.sha
	IN_DB=$(MACRO_DB) OUT_DB=$@ \
	  $(call run,$(OPENROAD) -python -exit flow/pins.py,$(BUILD)/logs/pins.log)

$(SCAN_DB): $(BUILD)/scan.sha
	IN_DB=$(PINS_DB) OUT_DB=$@ \
	  $(call run,$(OPENROAD) -python -exit flow/scan_replace.py,$(BUILD)/logs/scan_replace.log)

$(PDN_DB): $(BUILD)/pdn.sha
	IN_DB=$(SCAN_DB) OUT_DB=$@ \
	  $(call run,$(OPENROAD) -no_init -exit flow/pdn.tcl,$(BUILD)/logs/pdn.log)

$(GLOBAL_DB): $(BUILD)/global_place.sha
	IN_DB=$(PDN_DB) OUT_DB=$(SCRATCH)/global_place_unstitched.odb \
	  $(call run,$(OPENROAD) -no_init -exit flow/global_place.tcl,$(BUILD)/logs/global_place.log)
	IN_DB=$(SCRATCH)/global_place_unstitched.odb OUT_DB=$@ CHAIN_REPORT=$(BUILD)/reports/scan_chains.rpt \
	  $(call run,$(OPENROAD) -python -exit flow/scan_stitch.py,$(BUILD)/logs/scan_stitch.log)

$(DETAIL_DB): $(BUILD)/detail_place.sha
	IN_DB=$(GLOBAL_DB) OUT_DB=$@ \
	  $(call run,$(OPENROAD) -no_init -exit flow/detail_place.tcl,$(BUILD)/logs/detail_place.log)

$(PLACED_RPT): $(BUILD)/report.sha
	IN_DB=$(DETAIL_DB) REPORT=$@ \
	  $(call run,$(OPENROAD) -no_init -exit flow/report_timing.tcl,$(BUILD)/logs/report.log)

# ---------------------------------------------------------------- checks
check_floorplan: $(GLOBAL_DB)
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(GLOBAL_DB)

image: $(DETAIL_DB)
	IN_DB=$(DETAIL_DB) IMAGE=runs/placed.png $(OPENROAD) -python -exit flow/save_image.py

# The picture of the power ECO's final layout that the README shows.
layout_image: $$(POWER_GDS)
	$(KLAYOUT) -b -r flow/gds_image.py -rd gds=$(POWER_GDS) \
	  -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd image=runs/layout.png

# The placed picture with the global router's overflowing tiles drawn on it.
congestion_map: $(PLACED_RPT)
	IN_DB=$(DETAIL_DB) IMAGE=$(BUILD)/reports/congestion.png CONGESTION=$(BUILD)/reports/congestion.rpt \
	  $(OPENROAD) -python -exit flow/save_image.py

# CI stops at global placement, and times the ECO level's constraints there
# on release B. The interval level's patched copy is built, its bench run
# and its synthesis timed early on release B, and the power level, which
# keeps revision 1.1's logic, is checked alike on the same copy. Every step runs even after one
# fails, and a missing sign-off configuration fails rather than being
# skipped.
ci:
	@failed=""; \
	test -f signoff/$(DESIGN).toml || { echo "ci: signoff/$(DESIGN).toml is missing"; exit 1; }; \
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants || failed="$$failed function"; \
	$(MAKE) --no-print-directory global_place || failed="$$failed flow"; \
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(GLOBAL_DB) || failed="$$failed early"; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(GLOBAL_DB) || failed="$$failed floorplan"; \
	$(OPENROAD) -python -exit scripts/clock_gates.py $(GLOBAL_DB) || failed="$$failed clock_gates"; \
	$(SIGNOFF) validate signoff/$(DESIGN)_eco.toml || failed="$$failed eco_configuration"; \
	tests/release_b_test.sh || failed="$$failed release_b_script"; \
	$(MAKE) --no-print-directory release_b || failed="$$failed release_b"; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --early $(GLOBAL_DB) || failed="$$failed eco_early"; \
	$(SIGNOFF) validate signoff/$(DESIGN)_interval.toml || failed="$$failed interval_configuration"; \
	$(MAKE) --no-print-directory interval_source || failed="$$failed interval_source"; \
	$(SIGNOFF) run signoff/$(DESIGN)_interval.toml -D build=$(BUILD) --only lock,design,bench \
	  || failed="$$failed interval_function"; \
	$(MAKE) --no-print-directory interval_synth || failed="$$failed interval_synth"; \
	$(SIGNOFF) run signoff/$(DESIGN)_interval.toml -D build=$(BUILD) --early $(INTERVAL_SYNTH_V) \
	  || failed="$$failed interval_early"; \
	$(SIGNOFF) validate signoff/$(DESIGN)_power.toml || failed="$$failed power_configuration"; \
	$(SIGNOFF) run signoff/$(DESIGN)_power.toml -D build=$(BUILD) --only lock,design,bench \
	  || failed="$$failed power_function"; \
	$(SIGNOFF) run signoff/$(DESIGN)_power.toml -D build=$(BUILD) --early $(INTERVAL_SYNTH_V) \
	  || failed="$$failed power_early"; \
	if [ -n "$$failed" ]; then echo "ci: FAIL in$$failed"; exit 1; fi; \
	echo "ci: PASS"

# The four levels are built and judged in one run: the frozen design on
# the installed kit, its release B ECO, the interval interrupt ECO on top of
# that (signoff_interval in flow/interval.mk) and the power ECO on top of
# that one (signoff_power in flow/power.mk). Each level's checks
# all run even after one fails, and the level fails if any did. With -j2 -k
# a level's sign-off runs while the next ECO is built. The antenna check on
# the GDS takes half an hour or more, so it runs beside the level's others.
.PHONY: signoff_frozen signoff_eco
signoff: signoff_frozen signoff_eco signoff_interval signoff_power

signoff_frozen: $$(FINAL_GDS) $(PLACED_RPT) $$(VIEW_FILES)
	@failed=""; \
	mkdir -p $(BUILD)/checks; \
	$(MAKE) --no-print-directory gds_antennas > $(BUILD)/checks/gds_antennas.log 2>&1 & antennas=$$!; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(DETAIL_DB) || failed="$$failed floorplan"; \
	$(OPENROAD) -python -exit scripts/clock_gates.py $(FINAL_DB) || failed="$$failed clock_gates"; \
	$(MAKE) --no-print-directory scan_shift || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory four_state || failed="$$failed four_state"; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	wait $$antennas || failed="$$failed gds_antennas"; \
	grep "^gds_antennas:" $(BUILD)/checks/gds_antennas.log; \
	if [ -n "$$failed" ]; then echo "signoff_frozen: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_frozen: own checks passed"

signoff_eco: $$(ECO_GDS) $$(ECO_VIEW_FILES)
	@failed=""; \
	mkdir -p $(BUILD)/checks_eco; \
	$(MAKE) --no-print-directory gds_antennas GDS_ANTENNA_GDS=$(ECO_GDS) CHECKS=$(BUILD)/checks_eco > $(BUILD)/checks_eco/gds_antennas.log 2>&1 & antennas=$$!; \
	$(MAKE) --no-print-directory eco_checks || failed="$$failed eco_checks"; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(ECO_FINAL_DB) || failed="$$failed floorplan"; \
	$(OPENROAD) -python -exit scripts/clock_gates.py $(ECO_FINAL_DB) || failed="$$failed clock_gates"; \
	$(MAKE) --no-print-directory scan_shift SHIFT_DB=$(ECO_FINAL_DB) CHECKS=$(BUILD)/checks_eco \
	  || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory four_state FOUR_STATE_DB=$(ECO_FINAL_DB) CHECKS=$(BUILD)/checks_eco \
	  || failed="$$failed four_state"; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	wait $$antennas || failed="$$failed gds_antennas"; \
	grep "^gds_antennas:" $(BUILD)/checks_eco/gds_antennas.log; \
	if [ -n "$$failed" ]; then echo "signoff_eco: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_eco: own checks passed"

# ---------------------------------------------------------------- back end
-include flow/backend.mk
-include flow/checks.mk
-include flow/eco.mk
-include flow/interval.mk
-include flow/power.mk

clean:
	rm -rf $(BUILD) $(SCRATCH)
