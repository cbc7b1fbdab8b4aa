# ============================================================================
# sim.mk : scan shift and four-state simulation with poppy
# ============================================================================

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
SIM_DIR     ?= build/scansim
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM          = poppy sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps

.PHONY: scan-shift scan-capture scan-capture-fault scan-view-fault four-state four-state-rtl four-state-synth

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
# Load, capture and unload on the routed netlist
# ----------------------------------------------------------------------------

SCAN_VIEW         ?= build/handoff/stayla_dsl.scan
CAPTURE_DIR        = $(SIM_DIR)/capture
CAPTURE_PATTERNS  ?= 4
CAPTURE_UNKNOWN   ?= 0
FAULT_CHAIN       ?= 3
FAULT_POSITION    ?= 900

# $(call run_capture,NETLIST,FOLDER) runs the predicting and then the loading
# simulation, leaves their logs in FOLDER and passes the simulator's exit
# code on.
CAPTURE_ARGS = --top scan_capture_tb -nospecify +patterns=$(CAPTURE_PATTERNS) +max_unknown=$(CAPTURE_UNKNOWN)

define run_capture
mkdir -p $(2)
rm -f $(2)/expected.txt $(2)/predict.log $(2)/capture.log
python3 tests/scan/scan_map.py $(SCAN_VIEW) --out $(2)/capture_map.svh
printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_OWN_CELLS) $(SIM_MACROS) $(1) tests/scan/scan_capture_tb.sv) \
  > $(2)/files.f
$(SIM) -f $(2)/files.f $(CAPTURE_ARGS) +incdir+$(abspath $(2)) +define+CAPTURE_PREDICT \
  +expected=$(abspath $(2))/expected.txt > $(2)/predict.log 2>&1 \
  || { tail -20 $(2)/predict.log; exit 1; }
grep -q '^capture: expected values' $(2)/predict.log
$(SIM) -f $(2)/files.f $(CAPTURE_ARGS) +incdir+$(abspath $(2)) \
  +expected=$(abspath $(2))/expected.txt > $(2)/capture.log 2>&1; \
  status=$$?; grep '^\(capture\|mismatch\|unpredictable\)' $(2)/capture.log; exit $$status
endef

scan-capture: $(SIM_CELLS) $(SCAN_VIEW)
	test -s $(SCAN_NETLIST)
	$(call run_capture,$(SCAN_NETLIST),$(CAPTURE_DIR)/good)
	grep -q '^capture: PASS' $(CAPTURE_DIR)/good/capture.log

# Two neighbours of one chain trade places in a copy of the netlist, and the
# capture test, still given the view of the true netlist, must find it.
scan-capture-fault: $(SIM_CELLS) $(SCAN_VIEW)
	mkdir -p $(CAPTURE_DIR)/swapped
	python3 tests/scan/scan_fault.py swap --netlist $(SCAN_NETLIST) --view $(SCAN_VIEW) \
	  --chain $(FAULT_CHAIN) --position $(FAULT_POSITION) --out $(CAPTURE_DIR)/swapped/netlist.v
	-$(call run_capture,$(CAPTURE_DIR)/swapped/netlist.v,$(CAPTURE_DIR)/swapped)
	! grep -q '^capture: PASS' $(CAPTURE_DIR)/swapped/capture.log
	grep -q '^capture: FAIL [1-9][0-9]* mismatches' $(CAPTURE_DIR)/swapped/capture.log
	@echo "scan-capture-fault: the swapped flops were found"

# The view must refuse a chain whose flop has its SI tied off.
scan-view-fault: $(SCAN_VIEW)
	mkdir -p $(CAPTURE_DIR)/cut
	python3 tests/scan/scan_fault.py cut --netlist $(SCAN_NETLIST) --view $(SCAN_VIEW) \
	  --chain $(FAULT_CHAIN) --position $(FAULT_POSITION) --out $(CAPTURE_DIR)/cut/netlist.v
	! python3 flow/scan_view.py --netlist $(CAPTURE_DIR)/cut/netlist.v --lef $(HANDOFF_SCAN_LEFS) \
	  --chains $(HANDOFF_SCAN_CHAINS) --out $(CAPTURE_DIR)/cut/stayla_dsl.scan 2> $(CAPTURE_DIR)/cut/view.log
	cat $(CAPTURE_DIR)/cut/view.log
	grep -q '^scan view: ERROR chain $(FAULT_CHAIN):' $(CAPTURE_DIR)/cut/view.log
	test ! -e $(CAPTURE_DIR)/cut/stayla_dsl.scan
	@echo "scan-view-fault: the cut chain was refused"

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
