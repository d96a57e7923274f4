# ============================================================================
# eco.mk : release B kit copy, trial and ECO of the frozen database
# ============================================================================

# ---------------------------------------------------------------- release B views
# The release B script writes a copy of the installed kit's views into the
# build folder. The SRAM views are unchanged by the release.
RELB_DIR        := $(BUILD)/release_b
RELB_MANIFEST   := $(RELB_DIR)/manifest.txt
RELB_CELL_LIB   := $(RELB_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RELB_TYP_LIB    := $(RELB_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RELB_FAST_LIB   := $(RELB_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
RELB_RCX        := $(RELB_DIR)/IHP_rcx_patterns.rules
RELB_LAYER_RC   := $(RELB_DIR)/layer_rc.tcl
RELB_LEFS       := $(RELB_DIR)/lef/sg13g2_tech.lef $(RELB_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# ---------------------------------------------------------------- ECO databases
ECO_DIR         := $(BUILD)/eco
ECO_SCRATCH     := $(ECO_DIR)/scratch
TRIAL_RPT       := $(ECO_DIR)/reports/trial_func.rpt $(ECO_DIR)/reports/trial_shift.rpt
ECO_ROUND_DB    := $(ECO_DIR)/release_b.odb
ECO_ANTENNA_DB  := $(ECO_DIR)/eco_antennas.odb
ECO_ROUNDS_DB   := $(ECO_DIR)/eco_rounds.odb
ECO_FINAL_DB    := $(ECO_DIR)/final.odb
ECO_GDS         := $(ECO_DIR)/final.gds
ECO_VIEWS_DIR   := $(ECO_DIR)/views
ECO_VIEW_FILES  := $(patsubst $(VIEWS_DIR)/%,$(ECO_VIEWS_DIR)/%,$(VIEW_FILES)) $(ECO_VIEWS_DIR)/release_b.py

# Every ECO stage reads release B's cell Liberty, layer values and rules.
RELB_ENV = CELL_LIB=$(RELB_CELL_LIB) FAST_CELL_LIB=$(RELB_FAST_LIB) LAYER_RC=$(RELB_LAYER_RC) \
           RCX=$(RELB_RCX) REPORT_DIR=$(ECO_DIR)/reports SCRATCH_DIR=$(ECO_SCRATCH) CLOCK_SKEW=1
ECO_FLOW = $(SDC) flow/common.tcl flow/corners.tcl flow/route_layers.tcl flow/route_checks.tcl \
           flow/route_detail.tcl flow/extract.tcl flow/eco_steps.tcl flow/slew_target.tcl \
           flow/clock_skew.tcl flow/eco_margins.tcl
ECO_ROUND_FLOW = $(ECO_FLOW) flow/eco_round.tcl flow/eco_rounds.py

# Rounds repeat until the exit margins of flow/eco_margins.tcl hold on the
# extraction after a round's reroute, at most this many.
ECO_ROUND_BOUND := 6

.PHONY: release_b eco_trial eco eco_gds eco_views eco_checks

release_b:  $(RELB_MANIFEST)
eco_trial:  $(TRIAL_RPT)
eco:        $(ECO_FINAL_DB)
eco_gds:    $(ECO_GDS)
eco_views:  $(ECO_VIEW_FILES)

INPUTS_release_b      = scripts/release_b.py $(LAYER_RC)
INPUTS_eco_trial      = $(FINAL_DB) $(RELB_MANIFEST) flow/eco_trial.tcl constraints/func.sdc constraints/shift.sdc
INPUTS_eco_release_b  = $(FINAL_DB) $(TRIAL_RPT) $(ECO_FLOW) flow/eco_release_b.tcl
INPUTS_eco_antennas_b = $(ECO_ROUND_DB) $(ECO_FLOW) flow/eco_antennas.tcl
INPUTS_eco_rounds_b   = $(ECO_ANTENNA_DB) $(ECO_ROUND_FLOW)
INPUTS_eco_finish     = $(ECO_ROUNDS_DB) flow/common.tcl flow/finish.tcl
INPUTS_eco_gds        = $(ECO_FINAL_DB) flow/gds.py
INPUTS_eco_views      = $(ECO_FINAL_DB) $(RELB_MANIFEST) constraints/func.sdc flow/views.tcl

# ---------------------------------------------------------------- stages
$(RELB_MANIFEST): $(BUILD)/release_b.sha
	$(call run,$(PYTHON) scripts/release_b.py --kit $(PDK_ROOT)/ihp-sg13g2 --layer-rc $(LAYER_RC) \
	  --out $(RELB_DIR),$(BUILD)/logs/release_b.log)

# The routed frozen database, unchanged, timed on release B at every corner
# in each mode. The extraction is the first ECO round's too.
$(TRIAL_RPT) &: $(BUILD)/eco_trial.sha
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_SCRATCH)
	for mode in func shift; do \
	  IN_DB=$(FINAL_DB) RCX=$(RELB_RCX) SCRATCH_DIR=$(ECO_SCRATCH) MODE=$$mode MODE_SDC=constraints/$$mode.sdc \
	    REPORT=$(ECO_DIR)/reports/trial_$$mode.rpt \
	    LIBS_slow="$(RELB_CELL_LIB) $(MACRO_LIBS)" LIBS_typ="$(RELB_TYP_LIB) $(TYP_MACRO_LIBS)" \
	    LIBS_fast="$(RELB_FAST_LIB) $(FAST_MACRO_LIBS)" \
	    $(OPENROAD) -no_init -exit flow/eco_trial.tcl > $(ECO_DIR)/logs/trial_$$mode.log 2>&1 \
	  || { tail -40 $(ECO_DIR)/logs/trial_$$mode.log; exit 1; }; \
	done

$(ECO_ROUND_DB): $(BUILD)/eco_release_b.sha
	IN_DB=$(FINAL_DB) OUT_DB=$@ $(RELB_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/eco_release_b.tcl,$(ECO_DIR)/logs/eco_release_b.log)

$(ECO_ANTENNA_DB): $(BUILD)/eco_antennas_b.sha
	IN_DB=$(ECO_ROUND_DB) OUT_DB=$@ $(RELB_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/eco_antennas.tcl,$(ECO_DIR)/logs/eco_antennas.log)

# Repair rounds on the extraction after each reroute, until the margins hold.
$(ECO_ROUNDS_DB): $(BUILD)/eco_rounds_b.sha
	$(RELB_ENV) $(call run,$(PYTHON) flow/eco_rounds.py --openroad $(OPENROAD) --name eco_round \
	  --in-db $(ECO_ANTENNA_DB) --in-spef after --out-db $@ --out-spef eco_rounds_after \
	  --logs $(ECO_DIR)/logs --bound $(ECO_ROUND_BOUND),$(ECO_DIR)/logs/eco_rounds.log)
	@cat $(ECO_DIR)/logs/eco_rounds.log

$(ECO_FINAL_DB): $(BUILD)/eco_finish.sha
	IN_DB=$(ECO_ROUNDS_DB) OUT_DB=$@ OUT_DEF=$(ECO_DIR)/final.def OUT_NETLIST=$(ECO_DIR)/final.v \
	  $(RELB_ENV) $(call run,$(OPENROAD) -no_init -exit flow/finish.tcl,$(ECO_DIR)/logs/finish.log)

$(ECO_GDS): $(BUILD)/eco_gds.sha
	$(call run,$(KLAYOUT) -b -r flow/gds.py -rd top=$(TOP) -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_db=$(ECO_FINAL_DB) -rd lefs="$(RELB_LEFS)" -rd gds="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -rd out_gds=$@,$(ECO_DIR)/logs/gds.log)

# ---------------------------------------------------------------- hand-off views of the ECO
# As the frozen design's views, on release B's cell Liberty and rules, with
# the release B script beside them.
RELB_LIBS_slow := $(RELB_CELL_LIB) $(MACRO_LIBS)
RELB_LIBS_typ  := $(RELB_TYP_LIB) $(TYP_MACRO_LIBS)
RELB_LIBS_fast := $(RELB_FAST_LIB) $(FAST_MACRO_LIBS)

$(eval $(call view_rules,$(ECO_VIEWS_DIR),$(ECO_FINAL_DB),$(ECO_DIR)/final.v,$(ECO_GDS),RELB_LIBS,$(RELB_RCX),$(ECO_DIR)/logs,eco_views))

$(ECO_VIEWS_DIR)/release_b.py: scripts/release_b.py
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------- own checks of the ECO
# What no sign-off figure counts: the share of the frozen instances changed,
# withdrawn cells, and the macros' and pins' places.
eco_checks: $(ECO_FINAL_DB)
	$(OPENROAD) -python -exit scripts/eco_changes.py $(FINAL_DB) $(ECO_FINAL_DB) --max-percent 15
	$(OPENROAD) -python -exit scripts/withdrawn_cells.py $(ECO_FINAL_DB) $(ECO_DIR)/final.v
	$(OPENROAD) -python -exit scripts/frozen_geometry.py $(FINAL_DB) $(ECO_FINAL_DB)
