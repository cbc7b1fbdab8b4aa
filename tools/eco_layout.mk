# ============================================================================
# eco_layout.mk : metal-only change on the routed base layout
# ============================================================================

# Needs the variables of layout.mk, eco/eco.mk and tools/eco.mk, so it is
# read after them. The base layout is only read.

ECO_VARIANT       = eco
ECO_BASE_RESULTS  = $(LAYOUT_DIR)/results/asap7/stayla_dsl/base
ECO_LAYOUT_LOGS   = $(LAYOUT_DIR)/logs/asap7/stayla_dsl/$(ECO_VARIANT)
ECO_SCRIPT        = eco/saturation/eco.tcl
ECO_REPEATER_SPAN ?= 70
ECO_CORES         ?= 8

ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)

# The layout targets of layout.mk, pointed at the change's results. The base
# is named by its own path, because LAYOUT_RESULTS changes in that call.
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory LAYOUT_RESULTS=$(ECO_LAYOUT_RESULTS) \
  LAYOUT_LOGS=$(ECO_LAYOUT_LOGS) LAYOUT_CORES=$(ECO_CORES)

.PHONY: eco-layout eco-timing eco-scripts eco-handoff eco-views

eco-layout: layout-final $(ECO_LAYOUT_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Change on the routed base
# ----------------------------------------------------------------------------

$(ECO_LAYOUT_RESULTS)/6_0_base.odb: $(ECO_BASE_RESULTS)/6_final.odb
	mkdir -p $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_LOGS)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_LAYOUT_RESULTS)/6_0_base.sdc
	cp $< $@

# laypnr runs the script through the flow's own loader, and the log goes
# through tee, so a run that fails is told by the missing database.
$(ECO_LAYOUT_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_RESULTS)/6_0_base.odb $(ECO_SCRIPT)
	rm -f $@
	ECO_REPORT=$(ECO_LAYOUT_RESULTS)/eco_report.txt ECO_REGISTERS=$(ECO_LAYOUT_RESULTS)/eco_registers.txt \
	ECO_REPEATER_SPAN=$(ECO_REPEATER_SPAN) \
	  $(ECO_FLOW) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco
	test -s $@
	test -s $(ECO_LAYOUT_RESULTS)/eco_registers.txt
	cp $(ECO_LAYOUT_RESULTS)/6_0_base.sdc $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc

$(ECO_LAYOUT_RESULTS)/eco_registers.txt: $(ECO_LAYOUT_RESULTS)/6_1_fill.odb

# The flow's final report and GDS merge, as for the base
$(ECO_LAYOUT_RESULTS)/6_final.def: $(ECO_LAYOUT_RESULTS)/6_1_fill.odb
	rm -f $@
	$(ECO_FLOW) do-6_report
	test -s $@
	cp $(ECO_LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_LAYOUT_RESULTS)/6_final.sdc

$(ECO_LAYOUT_RESULTS)/6_final.gds: $(ECO_LAYOUT_RESULTS)/6_final.def
	rm -f $@
	$(ECO_FLOW) do-gds
	$(VIEW_STAMP) --gds $@

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Routed timing as for the base, then the slack of every changed endpoint
# and of the paths through the overflow taps, one session a corner
eco-timing: eco-layout
	$(ECO_LAYOUT_MAKE) layout-timing-final
	lefs=$$($(LAYOUT_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | paste -sd' '); \
	for corner in ss ff; do \
	  list=$$(test $$corner = ss && echo SLOW_LIB_FILES || echo FAST_LIB_FILES); \
	  libraries=$$($(LAYOUT_FLOW) print-$$list | sed 's/^[A-Z_]*: //'); \
	  test -n "$$libraries" || { echo "eco-timing: no libraries for corner $$corner"; exit 1; }; \
	  TIMING_CORNER=$$corner TIMING_LIBS="$$libraries" TIMING_LEFS="$$lefs" \
	  TIMING_DEF=$(ECO_LAYOUT_RESULTS)/6_final.def TIMING_SPEF=$(ECO_LAYOUT_RESULTS)/6_final_rcx.spef \
	  TIMING_SDC=$(LAYOUT_SDC) openroad -threads $(ECO_CORES) -no_init -exit $(abspath eco/saturation/eco_timing.tcl) \
	    > $(ECO_LAYOUT_LOGS)/6_eco_timing_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT_LOGS)/6_eco_timing_$$corner.log; exit 1; }; \
	  grep -q '^== Worst hold path to a changed endpoint' $(ECO_LAYOUT_LOGS)/6_eco_timing_$$corner.log \
	    || { echo "eco-timing: report of corner $$corner incomplete"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Own scripts on the changed layout
# ----------------------------------------------------------------------------

# Scan and four-state simulations run in the patched copy on the changed
# netlist. The chains are those of the base, so its scan view serves; it is
# built here, because the copy's make has no rule for a view of this tree.
eco-scripts: eco-timing eco-src $(HANDOFF_DIR)/stayla_dsl.scan
	$(ECO_MAKE) scan-shift scan-capture four-state SCAN_NETLIST=$(ECO_NETLIST) \
	  SCAN_REPORT=$(abspath $(LAYOUT_DIR))/reports/asap7/stayla_dsl/base/scan_chains.rpt \
	  SCAN_VIEW=$(abspath $(HANDOFF_DIR)/stayla_dsl.scan)
	$(ECO_LAYOUT_MAKE) vt-check spare-reach-check clock-slew-check layout-clocks
	python3 flow/check_revision.py --expect $(ECO_REVISION) $(ECO_LAYOUT_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# Hand-off views of the change
# ----------------------------------------------------------------------------

# The views of handoff.mk, built from the changed layout in a folder of
# their own. The LEF and pins are the base's, and the models, constraints
# and scan view are written again.
ECO_HANDOFF_DIR   = build/eco/handoff
ECO_VIEWS_DIR     = eco/saturation/views

eco-handoff: eco-layout
	$(ECO_LAYOUT_MAKE) HANDOFF_DIR=$(ECO_HANDOFF_DIR) handoff

eco-views: eco-handoff
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(addprefix $(ECO_HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) $(ECO_VIEWS_DIR)/
