# ============================================================================
# layout.mk : layout stages on OpenROAD-flow-scripts with laypnr
# ============================================================================

LAYOUT_DIR      ?= $(abspath build/flow)
LAYOUT_NETLIST  ?= build/synth/stayla_dsl.v
LAYOUT_SDC      ?= $(abspath constraints/func.sdc)
LAYOUT_CORES    ?= 8
LAYOUT_RESULTS   = $(LAYOUT_DIR)/results/asap7/stayla_dsl/base
LAYOUT_LOGS      = $(LAYOUT_DIR)/logs/asap7/stayla_dsl/base
LAYOUT_ROUTER   ?= /usr/local/bin/laypnr
FLOW_HOME       ?= /opt/orfs/flow

# The netlist comes from synthesis, so the flow's own synthesis step is
# marked old (-o) and never rerun. The netlist copy itself keeps its date, so
# every later stage is redone when it changes.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(LAYOUT_DIR) \
  OPENROAD_EXE=$(LAYOUT_ROUTER) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(LAYOUT_SDC) \
  NUM_CORES=$(LAYOUT_CORES) \
  -o $(LAYOUT_RESULTS)/1_1_yosys_canonicalize.rtlil

LAYOUT_DEF = $(LAYOUT_ROUTER) -no_init -exit $(abspath flow/scripts/write_def.tcl)

.PHONY: layout-extract layout-hold-drift layout-netlist layout-floorplan layout-place layout-cts layout-grt layout-route layout-final \
        layout-timing layout-timing-final layout-fanout layout-fanout-routed layout-clocks layout-check layout-picture \
        layout-early layout-clean

# The flow's stages hang on the netlist copy alone, so a change of content in
# the flow settings, its scripts or the constraints renews the copy's date and
# every stage is redone. Their digest is rewritten only when it differs.
# The digest has a recipe of its own, run every time, so that make reads its
# date again afterwards.
LAYOUT_INPUTS = flow/config.mk $(sort $(wildcard flow/scripts/*.tcl) $(wildcard constraints/*.sdc))
LAYOUT_DIGEST = $(LAYOUT_RESULTS)/layout_inputs.sha256

.PHONY: layout-digest-always

layout-digest-always:

$(LAYOUT_DIGEST): layout-digest-always
	mkdir -p $(LAYOUT_RESULTS)
	sha256sum $(LAYOUT_INPUTS) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A copy keeps its date when the content is unchanged, so the flow redoes a
# stage only when its input really changed.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_DIGEST)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	if cmp -s $(LAYOUT_NETLIST) $@ && test $@ -nt $(LAYOUT_DIGEST); then :; else cp $(LAYOUT_NETLIST) $@; fi

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC) $(wildcard constraints/*.sdc)
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $< $@ || cp $< $@

layout-netlist: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout-floorplan: layout-netlist
	$(LAYOUT_FLOW) floorplan
	cd $(LAYOUT_RESULTS) && STAGE=2_floorplan $(LAYOUT_DEF) > $(LAYOUT_LOGS)/2_floorplan_def.log

layout-place: layout-floorplan
	$(LAYOUT_FLOW) place
	cd $(LAYOUT_RESULTS) && STAGE=3_place $(LAYOUT_DEF) > $(LAYOUT_LOGS)/3_place_def.log

layout-cts: layout-place
	$(LAYOUT_FLOW) cts

layout-grt: layout-cts
	$(LAYOUT_FLOW) grt

layout-route: layout-grt
	$(LAYOUT_FLOW) route

# Release views
# The merged GDS and the routed SPEF carry the commit's time in their date
# fields (SOURCE_DATE_EPOCH overrides it), so two builds of one commit give
# the same bytes and the release sums repeat.
VIEW_STAMP = python3 $(abspath flow/stamp_views.py)

layout-final: layout-route
	$(LAYOUT_FLOW) finish
	$(VIEW_STAMP) --gds $(LAYOUT_RESULTS)/6_final.gds

layout-timing:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) TIMING_STAGE=3_place \
	  RUN_LOG_NAME_STEM=3_place_timing

# Routed parasitics
# laypnr's own extraction read setup 4.6 ps and fast hold 3.5 ps away from
# sign-off in run r08, so the routed DEF is extracted by OpenROAD with the
# kit's rules, as sign-off extracts it. Every routed report and view reads
# this SPEF.
LAYOUT_SPEF = $(LAYOUT_RESULTS)/6_final_rcx.spef

$(LAYOUT_SPEF): $(LAYOUT_RESULTS)/6_final.def flow/scripts/extract.tcl
	lefs=$$($(LAYOUT_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | paste -sd' '); \
	rules=$$($(LAYOUT_FLOW) print-RCX_RULES | sed 's/^[A-Z_]*: //'); \
	test -n "$$rules" || { echo "layout: no extraction rules"; exit 1; }; \
	EXTRACT_LEFS="$$lefs" EXTRACT_DEF=$(LAYOUT_RESULTS)/6_final.def EXTRACT_RULES=$$rules \
	EXTRACT_SPEF=$@.part openroad -threads $(LAYOUT_CORES) -no_init -exit $(abspath flow/scripts/extract.tcl) \
	  > $(LAYOUT_LOGS)/6_extract.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/6_extract.log; rm -f $@.part; exit 1; }
	$(VIEW_STAMP) --spef $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

layout-extract: $(LAYOUT_SPEF)

# Routed timing in one session a corner, with the flow's own library lists,
# read as sign-off reads them. laypnr's timer read an OA332 arc 7.5 ps slower
# than OpenSTA on the layout of run r10, which put its setup at SS 7.5 ps
# below sign-off's, so OpenROAD times the routed DEF.
TIMING_LIBRARIES_ss = SLOW_LIB_FILES
TIMING_LIBRARIES_ff = FAST_LIB_FILES

layout-timing-final: layout-timing-final-ss layout-timing-final-ff

layout-timing-final-%: $(LAYOUT_SPEF)
	libraries=$$($(LAYOUT_FLOW) print-$(TIMING_LIBRARIES_$*) | sed 's/^[A-Z_]*: //'); \
	lefs=$$($(LAYOUT_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | paste -sd' '); \
	test -n "$$libraries" || { echo "layout-timing-final: no libraries for corner $*"; exit 1; }; \
	TIMING_CORNER=$* TIMING_LIBS="$$libraries" TIMING_LEFS="$$lefs" TIMING_DEF=$(LAYOUT_RESULTS)/6_final.def \
	TIMING_SPEF=$(LAYOUT_SPEF) TIMING_SDC=$(LAYOUT_SDC) \
	  openroad -threads $(LAYOUT_CORES) -no_init -exit $(abspath flow/scripts/final_timing.tcl) \
	  > $(LAYOUT_LOGS)/6_final_timing_$*.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/6_final_timing_$*.log; exit 1; }
	grep '^worst slack' $(LAYOUT_LOGS)/6_final_timing_$*.log

# Fast-corner hold lost between the view of the repair after global route and
# the routed block as sign-off times it, the measure for HOLD_SLACK_MARGIN.
HOLD_DRIFT_BOUND ?= 60

layout-hold-drift: $(LAYOUT_SPEF)
	slow=$$($(LAYOUT_FLOW) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	fast=$$($(LAYOUT_FLOW) print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //'); \
	set_rc=$$($(LAYOUT_FLOW) print-SET_RC_TCL | sed 's/^[A-Z_]*: //'); \
	test -n "$$slow" -a -n "$$fast" -a -n "$$set_rc" || { echo "layout-hold-drift: no libraries"; exit 1; }; \
	HOLD_VIEW=repair HOLD_SLOW_LIBS="$$slow" HOLD_FAST_LIBS="$$fast" HOLD_SET_RC=$$set_rc \
	HOLD_DB=$(LAYOUT_RESULTS)/5_1_grt.odb HOLD_SDC=$(LAYOUT_RESULTS)/5_1_grt.sdc HOLD_SLACK_MAX=$(HOLD_DRIFT_BOUND) \
	  $(LAYOUT_ROUTER) -threads $(LAYOUT_CORES) -no_init -exit $(abspath flow/scripts/hold_drift.tcl) \
	  > $(LAYOUT_LOGS)/5_1_grt_hold.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/5_1_grt_hold.log; exit 1; }; \
	HOLD_VIEW=routed HOLD_FAST_LIBS="$$fast" HOLD_DB=$(LAYOUT_RESULTS)/6_final.odb HOLD_SPEF=$(LAYOUT_SPEF) \
	HOLD_SDC=$(LAYOUT_SDC) HOLD_SLACK_MAX=$$(( $(HOLD_DRIFT_BOUND) + 20 )) \
	  $(LAYOUT_ROUTER) -threads $(LAYOUT_CORES) -no_init -exit $(abspath flow/scripts/hold_drift.tcl) \
	  > $(LAYOUT_LOGS)/6_final_hold.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/6_final_hold.log; exit 1; }
	python3 flow/hold_drift.py --below $(HOLD_DRIFT_BOUND) $(LAYOUT_LOGS)/5_1_grt_hold.log $(LAYOUT_LOGS)/6_final_hold.log

# Registers by fanout with their setup slack at SS, placed or routed, for
# the clone record. FANOUT_MIN and FANOUT_NAMES pass through the
# environment, and the report is checked section by section.
layout-fanout:
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/fanout_report.tcl) TIMING_STAGE=3_place \
	  RUN_LOG_NAME_STEM=3_place_fanout
	python3 flow/check_fanout.py $(LAYOUT_LOGS)/3_place_fanout.log

layout-fanout-routed: $(LAYOUT_SPEF)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/fanout_report.tcl) TIMING_STAGE=6_final ROUTED_SPEF=$(LAYOUT_SPEF) \
	  RUN_LOG_NAME_STEM=6_final_fanout
	python3 flow/check_fanout.py $(LAYOUT_LOGS)/6_final_fanout.log

# Clock tree latency, skew and SRAM lead on the routed DEF, one session a
# corner with the flow's own library lists, timed by OpenROAD as the routed
# report is.
CLOCK_LIBRARIES_ss = SLOW_LIB_FILES
CLOCK_LIBRARIES_ff = FAST_LIB_FILES

layout-clocks: layout-clocks-ss layout-clocks-ff

layout-clocks-%: $(LAYOUT_SPEF)
	libraries=$$($(LAYOUT_FLOW) print-$(CLOCK_LIBRARIES_$*) | sed 's/^[A-Z_]*: //'); \
	lefs=$$($(LAYOUT_FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | paste -sd' '); \
	test -n "$$libraries" || { echo "layout-clocks: no libraries for corner $*"; exit 1; }; \
	CLOCK_CORNER=$* CLOCK_LIBS="$$libraries" CLOCK_LEFS="$$lefs" CLOCK_DEF=$(LAYOUT_RESULTS)/6_final.def \
	CLOCK_SPEF=$(LAYOUT_SPEF) CLOCK_SDC=$(LAYOUT_SDC) \
	  openroad -threads $(LAYOUT_CORES) -no_init -exit $(abspath flow/scripts/clock_report.tcl) \
	  > $(LAYOUT_LOGS)/6_clocks_$*.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/6_clocks_$*.log; exit 1; }
	sed -n '/== Clock tree/,$$p' $(LAYOUT_LOGS)/6_clocks_$*.log | grep -v '^u_\|^  '

layout-check:
	python3 flow/check_floorplan.py --config flow/config.mk \
	  --floorplan $(LAYOUT_RESULTS)/2_floorplan.def --placed $(LAYOUT_RESULTS)/3_place.def

layout-picture:
	DEF=$(LAYOUT_RESULTS)/6_final.def IMAGE=$(abspath doc/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1

layout-early:
	signoff run signoff/stayla_dsl.toml --early $(LAYOUT_RESULTS)/3_place.def --out $(LAYOUT_DIR)/early

layout-clean:
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
