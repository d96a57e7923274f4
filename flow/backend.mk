# ============================================================================
# backend.mk : clock tree, routing, fill, GDS and hand-off views
# ============================================================================

# ---------------------------------------------------------------- corners
# Repair loads the slow and fast views together, and every hand-off view is
# written with one corner loaded. The macros' fast views are characterized at
# -55 C, the cells' at -40 C.
FAST_CELL_LIB   := $(subst slow_1p08V_125C,fast_1p32V_m40C,$(CELL_LIB))
FAST_MACRO_LIBS := $(subst slow_1p08V_125C,fast_1p32V_m55C,$(MACRO_LIBS))
TYP_CELL_LIB    := $(subst slow_1p08V_125C,typ_1p20V_25C,$(CELL_LIB))
TYP_MACRO_LIBS  := $(subst slow_1p08V_125C,typ_1p20V_25C,$(MACRO_LIBS))
export FAST_CELL_LIB FAST_MACRO_LIBS

# Every corner is extracted with the kit's OpenRCX pattern rules. Its max and
# min rules for Magic gave nets about four times the capacitance and the slow
# corner a WNS of -21.9 ns, against -4.3 ns with these.
RCX         := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LIBS_slow   := $(CELL_LIB) $(MACRO_LIBS)
LIBS_typ    := $(TYP_CELL_LIB) $(TYP_MACRO_LIBS)
LIBS_fast   := $(FAST_CELL_LIB) $(FAST_MACRO_LIBS)
SCALE_slow  := 1.12
SCALE_typ   := 1.00
SCALE_fast  := 0.88

KIT_GDS     := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
KIT_LEFS    := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
               $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
LAYER_MAP   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KLAYOUT     ?= klayout

# ---------------------------------------------------------------- databases
CTS_DB      := $(BUILD)/cts.odb
GROUTE_DB   := $(BUILD)/global_route.odb
DROUTE_DB   := $(BUILD)/detail_route.odb
ECO_DB      := $(BUILD)/timing_eco.odb
ANTENNA_DB  := $(BUILD)/eco_antennas.odb
REPAIR_DB   := $(BUILD)/eco_repair.odb
FINAL_DB    := $(BUILD)/final.odb
FINAL_GDS   := $(BUILD)/final.gds
VIEWS_DIR   := $(BUILD)/views
VIEW_FILES  := $(foreach c,slow typ fast,$(VIEWS_DIR)/$(TOP)_$(c).lib $(VIEWS_DIR)/$(TOP)_$(c).spef) \
               $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds \
               $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

.PHONY: cts global_route detail_route timing_eco eco_antennas eco_repair finish gds views

cts:          $(CTS_DB)
global_route: $(GROUTE_DB)
detail_route: $(DROUTE_DB)
timing_eco:   $(ECO_DB)
eco_antennas: $(ANTENNA_DB)
eco_repair:   $(REPAIR_DB)
finish:       $(FINAL_DB)
gds:          $(FINAL_GDS)
views:        $(VIEW_FILES)

# ---------------------------------------------------------------- stage inputs
INPUTS_cts          = $(DETAIL_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/corners.tcl flow/cts.tcl \
                      flow/buffer_chains.tcl flow/slew_target.tcl
INPUTS_global_route = $(CTS_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/corners.tcl flow/route_layers.tcl \
                      flow/route_checks.tcl flow/global_route.tcl flow/buffer_chains.tcl flow/slew_target.tcl \
                      flow/eco_steps.tcl
INPUTS_detail_route = $(GROUTE_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/corners.tcl flow/route_layers.tcl \
                      flow/route_detail.tcl flow/extract.tcl flow/detail_route.tcl
INPUTS_timing_eco   = $(DROUTE_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/corners.tcl flow/route_layers.tcl \
                      flow/route_checks.tcl flow/route_detail.tcl flow/extract.tcl flow/eco_steps.tcl \
                      flow/timing_eco.tcl flow/slew_target.tcl
INPUTS_eco_antennas = $(ECO_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/corners.tcl flow/route_layers.tcl flow/extract.tcl \
                      flow/route_detail.tcl flow/eco_antennas.tcl
INPUTS_eco_repair   = $(ANTENNA_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/corners.tcl flow/route_layers.tcl flow/extract.tcl \
                      flow/route_checks.tcl flow/route_detail.tcl flow/eco_steps.tcl flow/eco_repair.tcl \
                      flow/slew_target.tcl
INPUTS_finish       = $(REPAIR_DB) $(SDC) flow/common.tcl $(LAYER_RC) flow/finish.tcl
INPUTS_gds          = $(FINAL_DB) flow/gds.py
INPUTS_views        = $(FINAL_DB) constraints/func.sdc flow/views.tcl

# ---------------------------------------------------------------- stages
$(CTS_DB): $(BUILD)/cts.sha
	IN_DB=$(DETAIL_DB) OUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	  $(call run,$(OPENROAD) -no_init -exit flow/cts.tcl,$(BUILD)/logs/cts.log)

$(GROUTE_DB): $(BUILD)/global_route.sha
	IN_DB=$(CTS_DB) OUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	  $(call run,$(OPENROAD) -no_init -exit flow/global_route.tcl,$(BUILD)/logs/global_route.log)

$(DROUTE_DB): $(BUILD)/detail_route.sha
	IN_DB=$(GROUTE_DB) OUT_DB=$@ REPORT_DIR=$(BUILD)/reports RCX=$(RCX) SCRATCH_DIR=$(SCRATCH) \
	  $(call run,$(OPENROAD) -no_init -exit flow/detail_route.tcl,$(BUILD)/logs/detail_route.log)

# Setup and hold misses left after routing are repaired on the routed
# database with extracted parasitics, and the changed nets rerouted.
$(ECO_DB): $(BUILD)/timing_eco.sha
	IN_DB=$(DROUTE_DB) OUT_DB=$@ REPORT_DIR=$(BUILD)/reports RCX=$(RCX) SCRATCH_DIR=$(SCRATCH) \
	  $(call run,$(OPENROAD) -no_init -exit flow/timing_eco.tcl,$(BUILD)/logs/timing_eco.log)

# Antenna repair after the ECO's routing needs a session of its own.
$(ANTENNA_DB): $(BUILD)/eco_antennas.sha
	IN_DB=$(ECO_DB) OUT_DB=$@ REPORT_DIR=$(BUILD)/reports RCX=$(RCX) SCRATCH_DIR=$(SCRATCH) \
	  $(call run,$(OPENROAD) -no_init -exit flow/eco_antennas.tcl,$(BUILD)/logs/eco_antennas.log)

# A second round repairs what the first one's new routes left, and reroutes
# only the nets that it changes.
$(REPAIR_DB): $(BUILD)/eco_repair.sha
	IN_DB=$(ANTENNA_DB) OUT_DB=$@ REPORT_DIR=$(BUILD)/reports RCX=$(RCX) SCRATCH_DIR=$(SCRATCH) \
	  $(call run,$(OPENROAD) -no_init -exit flow/eco_repair.tcl,$(BUILD)/logs/eco_repair.log)

$(FINAL_DB): $(BUILD)/finish.sha
	IN_DB=$(REPAIR_DB) OUT_DB=$@ OUT_DEF=$(BUILD)/final.def OUT_NETLIST=$(BUILD)/final.v \
	  REPORT_DIR=$(BUILD)/reports \
	  $(call run,$(OPENROAD) -no_init -exit flow/finish.tcl,$(BUILD)/logs/finish.log)

$(FINAL_GDS): $(BUILD)/gds.sha
	$(call run,$(KLAYOUT) -b -r flow/gds.py -rd top=$(TOP) -rd in_def=$(BUILD)/final.def \
	  -rd in_db=$(FINAL_DB) -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP) \
	  -rd out_gds=$@,$(BUILD)/logs/gds.log)

# $(call view_rules,DIR,DB,NETLIST,GDS,LIBS,RCX,LOGS,STAMP) gives the rules
# of one level's views: Liberty and SPEF for each corner from the views LIBS_*
# and rules RCX, LEF, netlist, GDS and the SDC of each mode. Each corner is
# written in a session of its own, since with several corners loaded a
# timing model mixes their clock-to-output.
define view_rules
$(1)/$(TOP)_%.lib $(1)/$(TOP)_%.spef: $(BUILD)/$(8).sha
	@mkdir -p $(1)
	IN_DB=$(2) VIEW_CORNER=$$* VIEW_LIBS="$$($(5)_$$*)" VIEW_RCX=$(6) VIEW_SCALE=$$(SCALE_$$*) \
	  VIEW_SDC=constraints/func.sdc VIEW_LIBERTY=$(1)/$(TOP)_$$*.lib VIEW_SPEF=$(1)/$(TOP)_$$*.spef \
	  $$(call run,$(OPENROAD) -no_init -exit flow/views.tcl,$(7)/views_$$*.log)

$(1)/$(TOP).lef: $(BUILD)/$(8).sha
	@mkdir -p $(1)
	IN_DB=$(2) VIEW_LEF=$$@ \
	  $$(call run,$(OPENROAD) -no_init -exit flow/views.tcl,$(7)/views_lef.log)

$(1)/$(TOP).v: $(2)
	@mkdir -p $(1)
	cp $(3) $$@

$(1)/$(TOP).gds: $(4)
	@mkdir -p $(1)
	cp $$< $$@

$(1)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(1)
	cp $$< $$@
endef

$(eval $(call view_rules,$(VIEWS_DIR),$(FINAL_DB),$(BUILD)/final.v,$(FINAL_GDS),LIBS,$(RCX),$(BUILD)/logs,views))
