# ============================================================================
# power.mk : power recovery ECO of release 1.2 on the pfm_interval database
# ============================================================================

# The ECO starts from the interval ECO's final database of the same build,
# extracted at three corners: the clock tree and signal resize with its
# first repair and reroute, repair rounds with the release B rounds' exit
# rule, fill, stream-out, the ECO's own chain report and its views. Section
# 14 of the plan gives the measures and the acceptance rule.
POWER_DIR        := $(BUILD)/power
POWER_SCRATCH    := $(POWER_DIR)/scratch
POWER_START      := $(POWER_SCRATCH)/power_start_slow.spef
POWER_RESIZE_DB  := $(POWER_DIR)/resize.odb
POWER_LEAVES     := $(POWER_DIR)/reports/resized_leaves.tsv
POWER_ROUNDS_DB  := $(POWER_DIR)/rounds.odb
POWER_FINAL_DB   := $(POWER_DIR)/final.odb
POWER_GDS        := $(POWER_DIR)/final.gds
POWER_CHAINS     := $(POWER_DIR)/reports/scan_chains.rpt
POWER_VIEWS_DIR  := $(POWER_DIR)/views
POWER_VIEW_FILES := $(patsubst $(VIEWS_DIR)/%,$(POWER_VIEWS_DIR)/%,$(VIEW_FILES)) $(POWER_VIEWS_DIR)/release_b.py

# Release B's views at every step, the typical corner's too. The corners'
# list is a variable, since a comma would split make's call arguments.
POWER_CORNERS    := slow,typ,fast
POWER_ENV = CELL_LIB=$(RELB_CELL_LIB) TYP_CELL_LIB=$(RELB_TYP_LIB) TYP_MACRO_LIBS="$(TYP_MACRO_LIBS)" \
            FAST_CELL_LIB=$(RELB_FAST_LIB) LAYER_RC=$(RELB_LAYER_RC) RCX=$(RELB_RCX) \
            REPORT_DIR=$(POWER_DIR)/reports SCRATCH_DIR=$(POWER_SCRATCH) POWER_LEAVES=$(POWER_LEAVES)
POWER_FLOW = $(SDC) flow/common.tcl flow/route_layers.tcl flow/route_checks.tcl flow/route_detail.tcl \
             flow/extract.tcl flow/eco_steps.tcl flow/slew_target.tcl flow/eco_margins.tcl flow/power_steps.tcl

.PHONY: power_eco power_gds power_views power_checks power_checks_test clock_tree_check signoff_power

power_eco:   $(POWER_FINAL_DB)
power_gds:   $(POWER_GDS)
power_views: $(POWER_VIEW_FILES)

INPUTS_power_extract = $(INTERVAL_FINAL_DB) $(RELB_MANIFEST) $(POWER_FLOW) flow/power_extract.tcl
INPUTS_power_resize  = $(POWER_START) $(POWER_FLOW) flow/power_resize.tcl
INPUTS_power_rounds  = $(POWER_RESIZE_DB) $(POWER_FLOW) flow/power_round.tcl flow/eco_rounds.py
INPUTS_power_finish  = $(POWER_ROUNDS_DB) flow/common.tcl flow/finish.tcl scripts/scan_chains.py
INPUTS_power_gds     = $(POWER_FINAL_DB) flow/gds.py
INPUTS_power_views   = $(POWER_FINAL_DB) $(RELB_MANIFEST) constraints/func.sdc flow/views.tcl

# ---------------------------------------------------------------- stages
$(POWER_START): $(BUILD)/power_extract.sha
	@mkdir -p $(POWER_DIR)/logs $(POWER_DIR)/reports $(POWER_SCRATCH)
	IN_DB=$(INTERVAL_FINAL_DB) OUT_SPEF=power_start $(POWER_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/power_extract.tcl,$(POWER_DIR)/logs/power_extract.log)

$(POWER_RESIZE_DB) $(POWER_LEAVES) &: $(BUILD)/power_resize.sha
	IN_DB=$(INTERVAL_FINAL_DB) IN_SPEF=power_start OUT_DB=$(POWER_RESIZE_DB) $(POWER_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/power_resize.tcl,$(POWER_DIR)/logs/power_resize.log)
	@grep "^power_resize:" $(POWER_DIR)/logs/power_resize.log

$(POWER_ROUNDS_DB): $(BUILD)/power_rounds.sha
	$(POWER_ENV) $(call run,$(PYTHON) flow/eco_rounds.py --openroad $(OPENROAD) --name power_round \
	  --script flow/power_round.tcl --corners $(POWER_CORNERS) \
	  --in-db $(POWER_RESIZE_DB) --in-spef power_resize_after --out-db $@ --out-spef power_rounds_after \
	  --logs $(POWER_DIR)/logs --bound $(ECO_ROUND_BOUND),$(POWER_DIR)/logs/power_rounds.log)
	@cat $(POWER_DIR)/logs/power_rounds.log

$(POWER_FINAL_DB) $(POWER_CHAINS) &: $(BUILD)/power_finish.sha
	IN_DB=$(POWER_ROUNDS_DB) OUT_DB=$(POWER_FINAL_DB) OUT_DEF=$(POWER_DIR)/final.def \
	  OUT_NETLIST=$(POWER_DIR)/final.v $(POWER_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/finish.tcl,$(POWER_DIR)/logs/finish.log)
	$(call run,$(OPENROAD) -python -exit scripts/scan_chains.py $(POWER_FINAL_DB) $(POWER_CHAINS),\
	  $(POWER_DIR)/logs/scan_chains.log)

$(POWER_GDS): $(BUILD)/power_gds.sha
	$(call run,$(KLAYOUT) -b -r flow/gds.py -rd top=$(TOP) -rd in_def=$(POWER_DIR)/final.def \
	  -rd in_db=$(POWER_FINAL_DB) -rd lefs="$(RELB_LEFS)" -rd gds="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -rd out_gds=$@,$(POWER_DIR)/logs/gds.log)

# ---------------------------------------------------------------- hand-off views
$(eval $(call view_rules,$(POWER_VIEWS_DIR),$(POWER_FINAL_DB),$(POWER_DIR)/final.v,$(POWER_GDS),RELB_LIBS,$(RELB_RCX),$(POWER_DIR)/logs,power_views))

$(POWER_VIEWS_DIR)/release_b.py: scripts/release_b.py
	@mkdir -p $(POWER_VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------- clock tree check
# Each clock's mean insertion delay and skew, each macro clock port's lead
# and each release B move's offset, in both modes, against the pfm_interval
# database: both read the flow's own extraction at three corners (the
# interval database's by the first power stage, the ECO's by its last
# round), and a figure more than 0.02 ns away at the slow or fast corner
# fails (findings P1 and P3).
CLOCK_TREE_DIR := $(POWER_DIR)/clock_tree

clock_tree_check: $$(POWER_FINAL_DB)
	@mkdir -p $(CLOCK_TREE_DIR)
	@failed=""; \
	for mode in func shift; do \
	  THREADS=$(THREADS) LIBS_slow="$(RELB_LIBS_slow)" LIBS_typ="$(RELB_LIBS_typ)" LIBS_fast="$(RELB_LIBS_fast)" \
	    MODE=$$mode MODE_SDC=constraints/$$mode.sdc IN_DB=$(POWER_FINAL_DB) \
	    SPEF_slow=$(POWER_SCRATCH)/power_rounds_after_slow.spef SPEF_typ=$(POWER_SCRATCH)/power_rounds_after_typ.spef \
	    SPEF_fast=$(POWER_SCRATCH)/power_rounds_after_fast.spef REF_DB=$(INTERVAL_FINAL_DB) \
	    REF_SPEF_slow=$(POWER_SCRATCH)/power_start_slow.spef REF_SPEF_typ=$(POWER_SCRATCH)/power_start_typ.spef \
	    REF_SPEF_fast=$(POWER_SCRATCH)/power_start_fast.spef \
	    FIGURES=$(CLOCK_TREE_DIR)/$$mode.tsv REPORT=$(CLOCK_TREE_DIR)/$$mode.rpt \
	    $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl > $(CLOCK_TREE_DIR)/$$mode.log 2>&1 \
	    || { tail -5 $(CLOCK_TREE_DIR)/$$mode.log; failed="$$failed $$mode"; }; \
	  grep -h "figures more than" $(CLOCK_TREE_DIR)/$$mode.rpt || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock_tree_check: FAIL in$$failed"; exit 1; fi; \
	echo "clock_tree_check: PASS"

# ---------------------------------------------------------------- own checks
# What no sign-off figure counts, against the pfm_interval database: the
# share of its instances changed, withdrawn cells, the outline, macros and
# pins, and the clock tree. All run even after one fails.
power_checks: $$(POWER_FINAL_DB)
	@failed=""; \
	$(OPENROAD) -python -exit scripts/eco_changes.py $(INTERVAL_FINAL_DB) $(POWER_FINAL_DB) --max-percent 15 \
	  || failed="$$failed eco_changes"; \
	$(OPENROAD) -python -exit scripts/withdrawn_cells.py $(POWER_FINAL_DB) $(POWER_DIR)/final.v \
	  || failed="$$failed withdrawn_cells"; \
	$(OPENROAD) -python -exit scripts/frozen_geometry.py $(INTERVAL_FINAL_DB) $(POWER_FINAL_DB) \
	  || failed="$$failed frozen_geometry"; \
	$(MAKE) --no-print-directory clock_tree_check || failed="$$failed clock_tree"; \
	if [ -n "$$failed" ]; then echo "power_checks: FAIL in$$failed"; exit 1; fi

# Each check above, and those that signoff_power adds, seen to fail on a
# broken copy of the ECO's database, netlist or chain report.
power_checks_test: $$(POWER_FINAL_DB)
	START_DB=$(INTERVAL_FINAL_DB) INTERVAL_DB=$(POWER_FINAL_DB) INTERVAL_NETLIST=$(POWER_DIR)/final.v \
	  INTERVAL_CHAIN_REPORT=$(POWER_CHAINS) tests/interval_checks_test.sh

# ---------------------------------------------------------------- sign-off
# The scan shift check reads the ECO's own chain report.
signoff_power: $$(POWER_GDS) $$(POWER_VIEW_FILES) $(INTERVAL_SYNTH_V)
	@failed=""; \
	mkdir -p $(POWER_DIR)/checks; \
	$(MAKE) --no-print-directory gds_antennas GDS_ANTENNA_GDS=$(POWER_GDS) CHECKS=$(POWER_DIR)/checks > $(POWER_DIR)/checks/gds_antennas.log 2>&1 & antennas=$$!; \
	$(MAKE) --no-print-directory power_checks || failed="$$failed power_checks"; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(POWER_FINAL_DB) || failed="$$failed floorplan"; \
	$(OPENROAD) -python -exit scripts/clock_gates.py $(POWER_FINAL_DB) || failed="$$failed clock_gates"; \
	$(MAKE) --no-print-directory scan_shift SHIFT_DB=$(POWER_FINAL_DB) SHIFT_REPORT=$(POWER_CHAINS) \
	  CHECKS=$(POWER_DIR)/checks || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory four_state FOUR_STATE_DB=$(POWER_FINAL_DB) CHECKS=$(POWER_DIR)/checks \
	  || failed="$$failed four_state"; \
	$(SIGNOFF) run signoff/$(DESIGN)_power.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	wait $$antennas || failed="$$failed gds_antennas"; \
	grep "^gds_antennas:" $(POWER_DIR)/checks/gds_antennas.log; \
	if [ -n "$$failed" ]; then echo "signoff_power: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_power: own checks passed"
