# ============================================================================
# interval_eco.mk : interval interrupt by ECO on the release B database
# ============================================================================

# ---------------------------------------------------------------- databases
# The functional ECO starts from the release B ECO's final database of the
# same build, and its rounds follow that ECO's: the change, antennas, repair
# rounds with the release B ECO's exit rule, fill and stream-out.
INTERVAL_SCRATCH    := $(INTERVAL_DIR)/scratch
INTERVAL_CHANGE_DB  := $(INTERVAL_DIR)/change.odb
INTERVAL_ANTENNA_DB := $(INTERVAL_DIR)/antennas.odb
INTERVAL_ROUNDS_DB  := $(INTERVAL_DIR)/rounds.odb
INTERVAL_FINAL_DB   := $(INTERVAL_DIR)/final.odb
INTERVAL_GDS        := $(INTERVAL_DIR)/final.gds
INTERVAL_CHAINS     := $(INTERVAL_DIR)/reports/scan_chains.rpt

# Release B's views at every step, as in the release B ECO.
INTERVAL_ENV = CELL_LIB=$(RELB_CELL_LIB) FAST_CELL_LIB=$(RELB_FAST_LIB) LAYER_RC=$(RELB_LAYER_RC) \
               RCX=$(RELB_RCX) REPORT_DIR=$(INTERVAL_DIR)/reports SCRATCH_DIR=$(INTERVAL_SCRATCH)
INTERVAL_FLOW = $(SDC) flow/common.tcl flow/corners.tcl flow/route_layers.tcl flow/route_checks.tcl \
                flow/route_detail.tcl flow/extract.tcl flow/eco_steps.tcl flow/slew_target.tcl

.PHONY: interval_eco interval_gds

interval_eco: $(INTERVAL_FINAL_DB)
interval_gds: $(INTERVAL_GDS)

INPUTS_interval_change   = $(ECO_FINAL_DB) $(INTERVAL_FLOW) flow/interval_eco.tcl
INPUTS_interval_antennas = $(INTERVAL_CHANGE_DB) $(INTERVAL_FLOW) flow/eco_antennas.tcl
INPUTS_interval_rounds   = $(INTERVAL_ANTENNA_DB) $(ECO_ROUND_FLOW)
INPUTS_interval_finish   = $(INTERVAL_ROUNDS_DB) flow/common.tcl flow/finish.tcl scripts/scan_chains.py
INPUTS_interval_gds      = $(INTERVAL_FINAL_DB) flow/gds.py

# ---------------------------------------------------------------- stages
# The change reads the extraction that the release B ECO's last round left.
$(INTERVAL_CHANGE_DB): $(BUILD)/interval_change.sha
	@mkdir -p $(INTERVAL_DIR)/logs $(INTERVAL_DIR)/reports $(INTERVAL_SCRATCH)
	IN_DB=$(ECO_FINAL_DB) IN_SPEF=$(ECO_SCRATCH)/eco_rounds_after OUT_DB=$@ $(INTERVAL_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/interval_eco.tcl,$(INTERVAL_DIR)/logs/interval_change.log)

$(INTERVAL_ANTENNA_DB): $(BUILD)/interval_antennas.sha
	IN_DB=$(INTERVAL_CHANGE_DB) OUT_DB=$@ $(INTERVAL_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/eco_antennas.tcl,$(INTERVAL_DIR)/logs/interval_antennas.log)

$(INTERVAL_ROUNDS_DB): $(BUILD)/interval_rounds.sha
	$(INTERVAL_ENV) $(call run,$(PYTHON) flow/eco_rounds.py --openroad $(OPENROAD) --name interval_round \
	  --in-db $(INTERVAL_ANTENNA_DB) --in-spef after --out-db $@ --out-spef interval_rounds_after \
	  --logs $(INTERVAL_DIR)/logs --bound $(ECO_ROUND_BOUND),$(INTERVAL_DIR)/logs/interval_rounds.log)
	@cat $(INTERVAL_DIR)/logs/interval_rounds.log

# The ECO's own chain report, traced from the final database, is the one
# that the scan shift check reads.
$(INTERVAL_FINAL_DB) $(INTERVAL_CHAINS) &: $(BUILD)/interval_finish.sha
	IN_DB=$(INTERVAL_ROUNDS_DB) OUT_DB=$(INTERVAL_FINAL_DB) OUT_DEF=$(INTERVAL_DIR)/final.def \
	  OUT_NETLIST=$(INTERVAL_DIR)/final.v $(INTERVAL_ENV) \
	  $(call run,$(OPENROAD) -no_init -exit flow/finish.tcl,$(INTERVAL_DIR)/logs/finish.log)
	$(call run,$(OPENROAD) -python -exit scripts/scan_chains.py $(INTERVAL_FINAL_DB) $(INTERVAL_CHAINS),\
	  $(INTERVAL_DIR)/logs/scan_chains.log)

$(INTERVAL_GDS): $(BUILD)/interval_gds.sha
	$(call run,$(KLAYOUT) -b -r flow/gds.py -rd top=$(TOP) -rd in_def=$(INTERVAL_DIR)/final.def \
	  -rd in_db=$(INTERVAL_FINAL_DB) -rd lefs="$(RELB_LEFS)" -rd gds="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -rd out_gds=$@,$(INTERVAL_DIR)/logs/gds.log)
