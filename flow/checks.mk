# ============================================================================
# checks.mk : four-state, scan shift and GDS antenna checks
# ============================================================================

CHECKS          ?= $(BUILD)/checks
CHECK_THREADS   := 2
CHECK_TIMEOUT   := 600
IVERILOG        ?= iverilog
VVP             ?= vvp
VERILATOR       ?= verilator

SRAM_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS     := $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: four_state scan_shift

# A missing tool or input, a compiler crash or a time-out fails the target,
# and only the bench's own PASS line lets it pass.
need_tool = command -v $(1) > /dev/null || { echo "$(2): FAIL $(1) not found"; exit 1; }
need_file = for f in $(1); do test -s $$f || { echo "$(2): FAIL $$f is missing"; exit 1; }; done

# ---------------------------------------------------------------- gate models
# Cell models come from the Liberty so that every flop updates through a
# nonblocking assignment. The kit's gate models have zero delays, and a flop
# behind a clock gate would then sample its neighbour's new value. The
# clock gate has no Liberty function, so the kit model is read for it alone.
GATE_CELL_LIB    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call gate_models,DIR,CHECK) writes DIR/cells.v and DIR/clock_gate.v.
define gate_models
	@timeout $(CHECK_TIMEOUT) $(YOSYS) -q -p "read_liberty -ignore_miss_func $(GATE_CELL_LIB); write_verilog -noattr $(1)/cells.v" \
	  > $(1)/cells.log 2>&1 || { tail -10 $(1)/cells.log; echo "$(2): FAIL cell models not written"; exit 1; }
	@sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $(CELL_VERILOG)/sg13g2_stdcell.v > $(1)/clock_gate.v
	@$(call need_file,$(1)/cells.v $(1)/clock_gate.v,$(2))
endef

# $(call db_netlist,DB,NETLIST,CHECK) writes the Verilog netlist of a database.
define db_netlist
	@IN_DB=$(1) OUT_NETLIST=$(2) timeout $(CHECK_TIMEOUT) \
	  $(OPENROAD) -threads $(CHECK_THREADS) -python -exit scripts/write_netlist.py > $(2).log 2>&1 || { \
	  tail -10 $(2).log; echo "$(3): FAIL netlist not written from $(1)"; exit 1; }
	@$(call need_file,$(2),$(3))
endef

# ---------------------------------------------------------------- four-state netlist
# Icarus 13 cannot compile the RTL (it stops at a packed-struct field of an
# unpacked array element in pfm_context.sv, and rejects 75 other SystemVerilog
# constructs), so the four-state simulation runs on the routed netlist, in
# which every flop and gate is a four-state model. The routed database is only
# read here and never named as a prerequisite; FOUR_STATE_DB may name another.
FOUR_STATE_DIR   := $(CHECKS)/four_state
FOUR_STATE_DB    ?= $(BUILD)/final.odb
FOUR_STATE_BENCH := tests/four_state_tb.sv
FOUR_STATE_NETLIST ?= $(FOUR_STATE_DIR)/netlist.v

four_state:
	@$(call need_tool,$(IVERILOG),four_state)
	@$(call need_tool,$(VVP),four_state)
	@$(call need_tool,$(YOSYS),four_state)
	@$(call need_tool,$(OPENROAD),four_state)
	@$(call need_file,$(FOUR_STATE_DB) $(FOUR_STATE_BENCH) $(GATE_CELL_LIB) $(SRAM_MODELS) \
	  $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v,four_state)
	@mkdir -p $(FOUR_STATE_DIR)
	@rm -f $(FOUR_STATE_DIR)/netlist.v $(FOUR_STATE_DIR)/cells.v $(FOUR_STATE_DIR)/sim.vvp $(FOUR_STATE_DIR)/sim.log
	$(call db_netlist,$(FOUR_STATE_DB),$(FOUR_STATE_DIR)/netlist.v,four_state)
	$(call gate_models,$(FOUR_STATE_DIR),four_state)
	@echo "four_state: compiling $(FOUR_STATE_NETLIST) with Icarus"
	@timeout $(CHECK_TIMEOUT) $(IVERILOG) -g2012 -DFUNCTIONAL -s four_state_tb -o $(FOUR_STATE_DIR)/sim.vvp \
	  $(FOUR_STATE_BENCH) $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/cells.v $(FOUR_STATE_DIR)/clock_gate.v \
	  $(SRAM_MODELS) $(CELL_VERILOG)/sg13g2_udp.v > $(FOUR_STATE_DIR)/compile.log 2>&1 || { \
	  grep -v "ifnone with an edge-sensitive path" $(FOUR_STATE_DIR)/compile.log | tail -20; \
	  echo "four_state: FAIL Icarus could not compile the netlist (log $(FOUR_STATE_DIR)/compile.log)"; exit 1; }
	@timeout $(CHECK_TIMEOUT) $(VVP) -n $(FOUR_STATE_DIR)/sim.vvp > $(FOUR_STATE_DIR)/sim.log 2>&1; \
	  status=$$?; grep "^four_state:" $(FOUR_STATE_DIR)/sim.log; \
	  if [ $$status -eq 124 ]; then echo "four_state: FAIL simulation timed out"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -5 $(FOUR_STATE_DIR)/sim.log; echo "four_state: FAIL vvp exit $$status"; exit 1; fi; \
	  grep -q "^four_state: PASS" $(FOUR_STATE_DIR)/sim.log || { echo "four_state: FAIL no PASS line"; exit 1; }

# ---------------------------------------------------------------- scan shift
# The routed database is only read here and never named as a prerequisite,
# so this target cannot start the flow's own stages.
SHIFT_DIR        := $(CHECKS)/scan_shift
SHIFT_DB         ?= $(BUILD)/final.odb
SHIFT_REPORT     := $(BUILD)/reports/scan_chains.rpt
SHIFT_NETLIST    ?= $(SHIFT_DIR)/placed.v
SHIFT_BENCH      := tests/scan_shift_tb.sv
SHIFT_CELLS      := $(SHIFT_DIR)/cells.v

scan_shift:
	@$(call need_tool,$(IVERILOG),scan_shift)
	@$(call need_tool,$(VVP),scan_shift)
	@$(call need_tool,$(YOSYS),scan_shift)
	@$(call need_tool,$(OPENROAD),scan_shift)
	@$(call need_file,$(SHIFT_DB) $(SHIFT_REPORT) $(SHIFT_BENCH) $(GATE_CELL_LIB) $(SRAM_MODELS) \
	  $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v,scan_shift)
	@mkdir -p $(SHIFT_DIR)
	@rm -f $(SHIFT_DIR)/placed.v $(SHIFT_CELLS) $(SHIFT_DIR)/sim.vvp $(SHIFT_DIR)/sim.log

	$(call db_netlist,$(SHIFT_DB),$(SHIFT_DIR)/placed.v,scan_shift)
	$(call gate_models,$(SHIFT_DIR),scan_shift)
	@$(call need_file,$(SHIFT_NETLIST),scan_shift)

	@lengths=$$($(PYTHON) scripts/scan_chain_lengths.py $(SHIFT_REPORT)) || { \
	  echo "scan_shift: FAIL $(SHIFT_REPORT) could not be read"; exit 1; }; \
	echo "scan_shift: $$lengths"; \
	echo "scan_shift: compiling $(SHIFT_NETLIST) with Icarus"; \
	timeout $(CHECK_TIMEOUT) $(IVERILOG) -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(SHIFT_DIR)/sim.vvp \
	  $(SHIFT_BENCH) $(SHIFT_NETLIST) $(SHIFT_CELLS) $(SHIFT_DIR)/clock_gate.v $(SRAM_MODELS) \
	  $(CELL_VERILOG)/sg13g2_udp.v > $(SHIFT_DIR)/compile.log 2>&1 || { \
	  grep -v "ifnone with an edge-sensitive path" $(SHIFT_DIR)/compile.log | tail -20; \
	  echo "scan_shift: FAIL Icarus could not compile the netlist (log $(SHIFT_DIR)/compile.log)"; exit 1; }; \
	timeout $(CHECK_TIMEOUT) $(VVP) -n $(SHIFT_DIR)/sim.vvp $$lengths > $(SHIFT_DIR)/sim.log 2>&1; \
	  status=$$?; grep "^scan_shift:" $(SHIFT_DIR)/sim.log; \
	  if [ $$status -eq 124 ]; then echo "scan_shift: FAIL simulation timed out"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -5 $(SHIFT_DIR)/sim.log; echo "scan_shift: FAIL vvp exit $$status"; exit 1; fi; \
	  grep -q "^scan_shift: PASS" $(SHIFT_DIR)/sim.log || { echo "scan_shift: FAIL no PASS line"; exit 1; }

# ---------------------------------------------------------------- antennas on the GDS
# Sign-off's antenna check sees a macro only through its LEF, and the kit's
# deck counts a net as protected by any diffusion on it, even one that only a
# higher metal joins. The copy of the deck written here counts a driver or a
# diode only from the metal that joins it, and reads the SRAMs' own wire and
# gates from the GDS. Each of its three changes must take, or the check fails.
GDS_ANTENNA_GDS   ?= $(BUILD)/final.gds
GDS_ANTENNA_DIR    = $(CHECKS)/gds_antennas
GDS_ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
GDS_ANTENNA_TIMEOUT := 5400

.PHONY: gds_antennas

gds_antennas:
	@$(call need_tool,$(KLAYOUT),gds_antennas)
	@$(call need_file,$(GDS_ANTENNA_GDS) $(GDS_ANTENNA_DECKS)/antenna.drc,gds_antennas)
	@mkdir -p $(GDS_ANTENNA_DIR)
	@rm -f $(GDS_ANTENNA_DIR)/strict.drc $(GDS_ANTENNA_DIR)/antenna.lyrdb $(GDS_ANTENNA_DIR)/klayout.log
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(GDS_ANTENNA_DECKS)'|" \
	  $(GDS_ANTENNA_DECKS)/antenna.drc > $(GDS_ANTENNA_DIR)/strict.drc
	@grep -q "put('has_diode', 0)" $(GDS_ANTENNA_DIR)/strict.drc \
	  && grep -q '{ "d" => diode, var =>' $(GDS_ANTENNA_DIR)/strict.drc \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(GDS_ANTENNA_DIR)/strict.drc \
	  || { echo "gds_antennas: FAIL the kit's deck no longer takes the changes"; exit 1; }
	@echo "gds_antennas: $(GDS_ANTENNA_GDS)"
	@timeout $(GDS_ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(GDS_ANTENNA_DIR)/strict.drc \
	  -rd input=$(abspath $(GDS_ANTENNA_GDS)) -rd topcell=$(TOP) -rd report=$(abspath $(GDS_ANTENNA_DIR))/antenna.lyrdb \
	  > $(GDS_ANTENNA_DIR)/klayout.log 2>&1; \
	  status=$$?; if [ $$status -ne 0 ]; then tail -5 $(GDS_ANTENNA_DIR)/klayout.log; \
	  echo "gds_antennas: FAIL klayout exit $$status"; exit 1; fi
	@$(PYTHON) scripts/gds_antennas.py $(GDS_ANTENNA_DIR)/antenna.lyrdb
