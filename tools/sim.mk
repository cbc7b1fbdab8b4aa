# ============================================================================
# sim.mk : scan shift and four-state simulation with poppy
# ============================================================================

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
SIM_DIR     ?= build/scansim
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM          = poppy sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps

.PHONY: scan-shift four-state four-state-rtl four-state-synth

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT cells, so the L and SL cells are copies renamed
# from them. Cells with a model in tb/models are left out of the copies.
SIM_KIT_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM_OWN_CELLS = tb/models/ICGx1_ASAP7_75t_L.sv
SIM_MACROS    = tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x32.sv
SIM_CELLS     = $(SIM_DIR)/cells/asap7_cells.v

$(SIM_CELLS): $(SIM_KIT_CELLS) $(SIM_OWN_CELLS)
	test -n "$(SIM_KIT_CELLS)"
	mkdir -p $(@D)
	own=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(SIM_OWN_CELLS) | paste -sd'|'); \
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(SIM_KIT_CELLS) | \
	  awk -v skip="^($$own)$$" '/^module /{name=$$2; sub(/\(.*/,"",name); if (name ~ skip) drop=1} !drop{print} /^endmodule/{drop=0}'; \
	done > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Scan shift on the routed netlist
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= build/flow/results/asap7/stayla_dsl/base/6_final.v
SCAN_REPORT  ?= build/flow/reports/asap7/stayla_dsl/base/scan_chains.rpt
SCAN_DIR      = $(SIM_DIR)/scan

# A run that ends without the summary line fails, whatever the exit code.
scan-shift: $(SIM_CELLS)
	test -s $(SCAN_NETLIST)
	test -s $(SCAN_REPORT)
	mkdir -p $(SCAN_DIR)
	printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_OWN_CELLS) $(SIM_MACROS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv) \
	  > $(SCAN_DIR)/files.f
	$(SIM) -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify \
	  +chain_report=$(abspath $(SCAN_REPORT)) 2>&1 | tee $(SCAN_DIR)/scan_shift.log; \
	  exit $${PIPESTATUS[0]}
	grep -q '^scan: all 16 chains PASS' $(SCAN_DIR)/scan_shift.log

# ----------------------------------------------------------------------------
# Four-state reset check on the RTL and the synthesized netlist
# ----------------------------------------------------------------------------

FOURSTATE_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_NETLIST ?= build/synth/stayla_dsl.v
FOURSTATE_DIR      = $(SIM_DIR)/fourstate

four-state: four-state-rtl four-state-synth

four-state-rtl:
	test -n "$(FOURSTATE_RTL)"
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(abspath $(FOURSTATE_RTL) $(SIM_OWN_CELLS) $(SIM_MACROS) tests/fourstate/fourstate_tb.sv) \
	  > $(FOURSTATE_DIR)/rtl.f
	$(SIM) -f $(FOURSTATE_DIR)/rtl.f --top fourstate_tb 2>&1 | tee $(FOURSTATE_DIR)/rtl.log; \
	  exit $${PIPESTATUS[0]}
	grep -q '^fourstate: PASS' $(FOURSTATE_DIR)/rtl.log

four-state-synth: $(SIM_CELLS)
	test -s $(FOURSTATE_NETLIST)
	mkdir -p $(FOURSTATE_DIR)
	printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_OWN_CELLS) $(SIM_MACROS) $(FOURSTATE_NETLIST) tests/fourstate/fourstate_tb.sv) \
	  > $(FOURSTATE_DIR)/synth.f
	$(SIM) -f $(FOURSTATE_DIR)/synth.f --top fourstate_tb -nospecify 2>&1 | tee $(FOURSTATE_DIR)/synth.log; \
	  exit $${PIPESTATUS[0]}
	grep -q '^fourstate: PASS' $(FOURSTATE_DIR)/synth.log
