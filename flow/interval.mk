# ============================================================================
# interval.mk : patched copy, synthesis, views and checks of release 1.1
# ============================================================================

INTERVAL_DIR        := $(BUILD)/interval
INTERVAL_SRC        := $(INTERVAL_DIR)/source
INTERVAL_DESIGN     := $(INTERVAL_SRC)/design.json
INTERVAL_SYNTH_V    := $(INTERVAL_DIR)/synth.v
INTERVAL_PATCHES    := eco/rtl.patch eco/model.patch eco/tb.patch

# Only tracked files are copied, so that caches and local leftovers in the
# checkout reach neither the copy nor its checksum.
INTERVAL_COPY       := $(shell git ls-files rtl model tb tests 2>/dev/null)
INTERVAL_RTL        := $(addprefix $(INTERVAL_SRC)/,$(RTL_FILES))

.PHONY: interval_source interval_synth interval_views interval_checks signoff_interval

interval_source: $(INTERVAL_DESIGN)
interval_synth:  $(INTERVAL_SYNTH_V)

INPUTS_interval_source = $(INTERVAL_COPY) $(wildcard $(INTERVAL_PATCHES)) design.json scripts/interval_design.py
INPUTS_interval_synth  = $(INTERVAL_DESIGN) $(INTERVAL_RTL) flow/synth.tcl flow/abc.script

# ---------------------------------------------------------------- patched copy
# The patches apply in the order rtl, model, tb to a fresh copy, and
# --forward turns a hunk that looks applied already into a reject rather
# than a question. The cases are written again by the patched model, so that
# no frozen expectation survives in the copy.
$(INTERVAL_DESIGN): $(BUILD)/interval_source.sha
	@test -n "$(firstword $(INTERVAL_COPY))" || { echo "interval_source: FAIL no tracked file under rtl, model, tb, tests"; exit 1; }
	rm -rf $(INTERVAL_SRC)
	@mkdir -p $(INTERVAL_SRC) $(INTERVAL_DIR)/logs
	@echo "cp --parents (rtl model tb tests) $(INTERVAL_SRC)"
	@cp --parents $(INTERVAL_COPY) $(INTERVAL_SRC)

	@rm -f $(INTERVAL_DIR)/logs/patch.log
	@for patch in $(INTERVAL_PATCHES); do \
	  test -f $$patch || { echo "interval_source: FAIL $$patch is missing"; exit 1; }; \
	  echo "patch -p1 --no-backup-if-mismatch --forward -d $(INTERVAL_SRC) < $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(INTERVAL_SRC) < $$patch \
	    >> $(INTERVAL_DIR)/logs/patch.log 2>&1 || { tail -20 $(INTERVAL_DIR)/logs/patch.log; \
	    echo "interval_source: FAIL $$patch does not apply"; exit 1; }; \
	done

	rm -rf $(INTERVAL_SRC)/tests/cases
	cd $(INTERVAL_SRC) && $(call run,$(PYTHON) model/cases.py --out tests/cases,$(CURDIR)/$(INTERVAL_DIR)/logs/cases.log)

	$(PYTHON) scripts/interval_design.py design.json $(INTERVAL_SRC) > $@.partial
	mv $@.partial $@

# The RTL of the copy comes with its design.json.
$(INTERVAL_RTL): $(INTERVAL_DESIGN) ;

# ---------------------------------------------------------------- patched synthesis
# The frozen synthesis script on the copy's RTL, the reference for the ECO
# netlist's equivalence.
$(INTERVAL_SYNTH_V): $(BUILD)/interval_synth.sha
	@mkdir -p $(INTERVAL_DIR)/logs $(INTERVAL_DIR)/reports
	RTL_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(INTERVAL_DESIGN))" BUILD_DIR=$(INTERVAL_DIR) \
	  SYNTH_NETLIST=$@ SYNTH_REPORT=$(INTERVAL_DIR)/reports/synth_cells.rpt \
	  $(call run,$(YOSYS) -c flow/synth.tcl,$(INTERVAL_DIR)/logs/synth.log)

# ---------------------------------------------------------------- ECO stages
# They start from the release B ECO's database and define INTERVAL_FINAL_DB,
# INTERVAL_GDS and INTERVAL_CHAINS, which the rules below read.
-include flow/interval_eco.mk

# Without the ECO's stages every target below fails rather than judging
# nothing.
.PHONY: interval_eco_defined
interval_eco_defined:
	@test -n "$(INTERVAL_FINAL_DB)" -a -n "$(INTERVAL_GDS)" -a -n "$(INTERVAL_CHAINS)" || { \
	  echo "interval: FAIL flow/interval_eco.mk does not define the ECO's database, GDS and chain report"; exit 1; }

# ---------------------------------------------------------------- hand-off views
INTERVAL_VIEWS_DIR  := $(INTERVAL_DIR)/views
INTERVAL_VIEW_FILES := $(patsubst $(VIEWS_DIR)/%,$(INTERVAL_VIEWS_DIR)/%,$(VIEW_FILES)) \
                       $(INTERVAL_VIEWS_DIR)/release_b.py

INPUTS_interval_views = $(INTERVAL_FINAL_DB) $(RELB_MANIFEST) constraints/func.sdc flow/views.tcl

interval_views: interval_eco_defined $(INTERVAL_VIEW_FILES)

$(eval $(call view_rules,$(INTERVAL_VIEWS_DIR),$(INTERVAL_FINAL_DB),$(INTERVAL_DIR)/final.v,$(INTERVAL_GDS),RELB_LIBS,$(RELB_RCX),$(INTERVAL_DIR)/logs,interval_views))

# The view rules write their logs beside the ECO's.
$(INTERVAL_VIEW_FILES): | $(INTERVAL_DIR)/logs

$(INTERVAL_DIR)/logs:
	mkdir -p $@

$(INTERVAL_VIEWS_DIR)/release_b.py: scripts/release_b.py
	@mkdir -p $(INTERVAL_VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------- own checks
# What no sign-off figure counts, against the release B ECO: the share of
# its instances changed, withdrawn cells, and the outline, macros and pins.
# All three run even after one fails.
interval_checks: interval_eco_defined $$(INTERVAL_FINAL_DB)
	@failed=""; \
	$(OPENROAD) -python -exit scripts/eco_changes.py $(ECO_FINAL_DB) $(INTERVAL_FINAL_DB) --max-percent 15 \
	  || failed="$$failed eco_changes"; \
	$(OPENROAD) -python -exit scripts/withdrawn_cells.py $(INTERVAL_FINAL_DB) $(INTERVAL_DIR)/final.v \
	  || failed="$$failed withdrawn_cells"; \
	$(OPENROAD) -python -exit scripts/frozen_geometry.py $(ECO_FINAL_DB) $(INTERVAL_FINAL_DB) \
	  || failed="$$failed frozen_geometry"; \
	if [ -n "$$failed" ]; then echo "interval_checks: FAIL in$$failed"; exit 1; fi

# Each check above, and those that signoff_interval adds, seen to fail on a
# broken copy of the ECO's database, netlist or chain report.
.PHONY: interval_checks_test
interval_checks_test: interval_eco_defined $$(INTERVAL_FINAL_DB)
	START_DB=$(ECO_FINAL_DB) INTERVAL_DB=$(INTERVAL_FINAL_DB) INTERVAL_NETLIST=$(INTERVAL_DIR)/final.v \
	  INTERVAL_CHAIN_REPORT=$(INTERVAL_CHAINS) tests/interval_checks_test.sh

# ---------------------------------------------------------------- sign-off
# The scan shift check reads the ECO's own chain report, since the ECO
# lengthens a core chain by its two flops.
signoff_interval: interval_eco_defined $$(INTERVAL_GDS) $$(INTERVAL_VIEW_FILES) $(INTERVAL_SYNTH_V)
	@failed=""; \
	mkdir -p $(INTERVAL_DIR)/checks; \
	$(MAKE) --no-print-directory gds_antennas GDS_ANTENNA_GDS=$(INTERVAL_GDS) CHECKS=$(INTERVAL_DIR)/checks > $(INTERVAL_DIR)/checks/gds_antennas.log 2>&1 & antennas=$$!; \
	$(MAKE) --no-print-directory interval_checks || failed="$$failed interval_checks"; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(INTERVAL_FINAL_DB) || failed="$$failed floorplan"; \
	$(OPENROAD) -python -exit scripts/clock_gates.py $(INTERVAL_FINAL_DB) || failed="$$failed clock_gates"; \
	$(MAKE) --no-print-directory scan_shift SHIFT_DB=$(INTERVAL_FINAL_DB) SHIFT_REPORT=$(INTERVAL_CHAINS) \
	  CHECKS=$(INTERVAL_DIR)/checks || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory four_state FOUR_STATE_DB=$(INTERVAL_FINAL_DB) CHECKS=$(INTERVAL_DIR)/checks \
	  || failed="$$failed four_state"; \
	$(SIGNOFF) run signoff/$(DESIGN)_interval.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	wait $$antennas || failed="$$failed gds_antennas"; \
	grep "^gds_antennas:" $(INTERVAL_DIR)/checks/gds_antennas.log; \
	if [ -n "$$failed" ]; then echo "signoff_interval: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_interval: own checks passed"
